#!/usr/bin/env python3
import gzip
import re
import sys

PIN_ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "out",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index]


def pin_roles(body):
    roles = {}
    for pin, pin_body in groups(body, "pin"):
        for attribute, role in PIN_ROLES.items():
            if re.search(r"\b" + attribute + r"\s*:\s*true", pin_body):
                roles[role] = pin
    return roles


# Only the gates that latch the enable while the clock is low are modelled;
# any other kind stops the run, so that no gate is simulated wrongly.
def model(name, body):
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body).group(1)
    if kind not in ("latch_posedge", "latch_posedge_precontrol"):
        sys.exit("%s: clock gate kind %s has no model" % (name, kind))
    roles = pin_roles(body)
    needed = ["clock", "enable", "out"] + (["test"] if kind.endswith("precontrol") else [])
    missing = [role for role in needed if role not in roles]
    if missing:
        sys.exit("%s: no %s pin" % (name, " or ".join(missing)))
    inputs = [roles[role] for role in needed if role != "out"]
    enable = " | ".join(roles[role] for role in ("enable", "test") if role in roles)
    return "\n".join([
        "module %s (%s, %s);" % (name, roles["out"], ", ".join(inputs)),
        "  output %s;" % roles["out"],
        "  input %s;" % ", ".join(inputs),
        "  reg latched;",
        "  always_latch if (!%s) latched = %s;" % (roles["clock"], enable),
        "  assign %s = %s & latched;" % (roles["out"], roles["clock"]),
        "endmodule",
        "",
    ])


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: clock_gate_models.py OUT.v LIBERTY ...")
    models = {}
    for path in sys.argv[2:]:
        for name, body in groups(read_text(path), "cell"):
            if "clock_gating_integrated_cell" in body and name not in models:
                models[name] = model(name, body)
    if not models:
        sys.exit("no clock gate cells in the Liberty files")
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(models[name] for name in sorted(models)))


if __name__ == "__main__":
    main()
