#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top turned into wires."""
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: netlist_drop_ports.py IN.v OUT.v [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("no module header in " + source)
        names = [word.strip() for word in match.group(2).split(",")]
        if port not in names:
            sys.exit("port %s is not in the module header" % port)
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + name + r"\s*;",
                              lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text, count=1)
        if count != 1:
            sys.exit("no output declaration of %s" % port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
