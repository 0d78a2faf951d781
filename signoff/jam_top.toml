include = "signoff/jam_top.limits.toml"
design = "design.json"

# The top is some 130,000 cells with eight lane macros: every tool's time-out
# is doubled.
patience = 2

# The lane's views and GDS as the top's layout was built with them
[vars]
lane_views = "build/jam_lane/views"
lane_gds = "build/jam_lane/final.gds"

[files]
synth = "build/synth/jam_top.v"
def = "build/jam_top/final.def"
gds = "build/jam_top/final.gds"

# The chip's bumps on a 50 um pitch, each fed as points along the M9 straps
# of its net under its 16 um pad, as scripts/bump_points.py prints them from
# the top's DEF (make jam_top-bumps)
[power]
sources.VDD = [["M9", 23.080, 17.000], ["M9", 23.080, 21.000], ["M9", 23.080, 25.000], ["M9", 23.080, 29.000], ["M9", 23.080, 33.000], ["M9", 73.080, 17.000], ["M9", 73.080, 21.000], ["M9", 73.080, 25.000], ["M9", 73.080, 29.000], ["M9", 73.080, 33.000], ["M9", 123.080, 17.000], ["M9", 123.080, 21.000], ["M9", 123.080, 25.000], ["M9", 123.080, 29.000], ["M9", 123.080, 33.000], ["M9", 173.080, 17.000], ["M9", 173.080, 21.000], ["M9", 173.080, 25.000], ["M9", 173.080, 29.000], ["M9", 173.080, 33.000], ["M9", 223.080, 17.000], ["M9", 223.080, 21.000], ["M9", 223.080, 25.000], ["M9", 223.080, 29.000], ["M9", 223.080, 33.000], ["M9", 273.080, 17.000], ["M9", 273.080, 21.000], ["M9", 273.080, 25.000], ["M9", 273.080, 29.000], ["M9", 273.080, 33.000], ["M9", 323.080, 17.000], ["M9", 323.080, 21.000], ["M9", 323.080, 25.000], ["M9", 323.080, 29.000], ["M9", 323.080, 33.000], ["M9", 373.080, 17.000], ["M9", 373.080, 21.000], ["M9", 373.080, 25.000], ["M9", 373.080, 29.000], ["M9", 373.080, 33.000], ["M9", 423.080, 17.000], ["M9", 423.080, 21.000], ["M9", 423.080, 25.000], ["M9", 423.080, 29.000], ["M9", 423.080, 33.000], ["M9", 473.080, 17.000], ["M9", 473.080, 21.000], ["M9", 473.080, 25.000], ["M9", 473.080, 29.000], ["M9", 473.080, 33.000], ["M9", 523.080, 17.000], ["M9", 523.080, 21.000], ["M9", 523.080, 25.000], ["M9", 523.080, 29.000], ["M9", 523.080, 33.000], ["M9", 573.080, 17.000], ["M9", 573.080, 21.000], ["M9", 573.080, 25.000], ["M9", 573.080, 29.000], ["M9", 573.080, 33.000], ["M9", 623.080, 17.000], ["M9", 623.080, 21.000], ["M9", 623.080, 25.000], ["M9", 623.080, 29.000], ["M9", 623.080, 33.000], ["M9", 673.080, 17.000], ["M9", 673.080, 21.000], ["M9", 673.080, 25.000], ["M9", 673.080, 29.000], ["M9", 673.080, 33.000], ["M9", 723.080, 17.000], ["M9", 723.080, 21.000], ["M9", 723.080, 25.000], ["M9", 723.080, 29.000], ["M9", 723.080, 33.000], ["M9", 773.080, 17.000], ["M9", 773.080, 21.000], ["M9", 773.080, 25.000], ["M9", 773.080, 29.000], ["M9", 773.080, 33.000], ["M9", 23.080, 67.000], ["M9", 23.080, 71.000], ["M9", 23.080, 75.000], ["M9", 23.080, 79.000], ["M9", 23.080, 83.000], ["M9", 73.080, 67.000], ["M9", 73.080, 71.000], ["M9", 73.080, 75.000], ["M9", 73.080, 79.000], ["M9", 73.080, 83.000], ["M9", 123.080, 67.000], ["M9", 123.080, 71.000], ["M9", 123.080, 75.000], ["M9", 123.080, 79.000], ["M9", 123.080, 83.000], ["M9", 173.080, 67.000], ["M9", 173.080, 71.000], ["M9", 173.080, 75.000], ["M9", 173.080, 79.000], ["M9", 173.080, 83.000], ["M9", 223.080, 67.000], ["M9", 223.080, 71.000], ["M9", 223.080, 75.000], ["M9", 223.080, 79.000], ["M9", 223.080, 83.000], ["M9", 273.080, 67.000], ["M9", 273.080, 71.000], ["M9", 273.080, 75.000], ["M9", 273.080, 79.000], ["M9", 273.080, 83.000], ["M9", 323.080, 67.000], ["M9", 323.080, 71.000], ["M9", 323.080, 75.000], ["M9", 323.080, 79.000], ["M9", 323.080, 83.000], ["M9", 373.080, 67.000], ["M9", 373.080, 71.000], ["M9", 373.080, 75.000], ["M9", 373.080, 79.000], ["M9", 373.080, 83.000], ["M9", 423.080, 67.000], ["M9", 423.080, 71.000], ["M9", 423.080, 75.000], ["M9", 423.080, 79.000], ["M9", 423.080, 83.000], ["M9", 473.080, 67.000], ["M9", 473.080, 71.000], ["M9", 473.080, 75.000], ["M9", 473.080, 79.000], ["M9", 473.080, 83.000], ["M9", 523.080, 67.000], ["M9", 523.080, 71.000], ["M9", 523.080, 75.000], ["M9", 523.080, 79.000], ["M9", 523.080, 83.000], ["M9", 573.080, 67.000], ["M9", 573.080, 71.000], ["M9", 573.080, 75.000], ["M9", 573.080, 79.000], ["M9", 573.080, 83.000], ["M9", 623.080, 67.000], ["M9", 623.080, 71.000], ["M9", 623.080, 75.000], ["M9", 623.080, 79.000], ["M9", 623.080, 83.000], ["M9", 673.080, 67.000], ["M9", 673.080, 71.000], ["M9", 673.080, 75.000], ["M9", 673.080, 79.000], ["M9", 673.080, 83.000], ["M9", 723.080, 67.000], ["M9", 723.080, 71.000], ["M9", 723.080, 75.000], ["M9", 723.080, 79.000], ["M9", 723.080, 83.000], ["M9", 773.080, 67.000], ["M9", 773.080, 71.000], ["M9", 773.080, 75.000], ["M9", 773.080, 79.000], ["M9", 773.080, 83.000], ["M9", 23.080, 117.000], ["M9", 23.080, 121.000], ["M9", 23.080, 125.000], ["M9", 23.080, 129.000], ["M9", 23.080, 133.000], ["M9", 73.080, 117.000], ["M9", 73.080, 121.000], ["M9", 73.080, 125.000], ["M9", 73.080, 129.000], ["M9", 73.080, 133.000], ["M9", 123.080, 117.000], ["M9", 123.080, 121.000], ["M9", 123.080, 125.000], ["M9", 123.080, 129.000], ["M9", 123.080, 133.000], ["M9", 173.080, 117.000], ["M9", 173.080, 121.000], ["M9", 173.080, 125.000], ["M9", 173.080, 129.000], ["M9", 173.080, 133.000], ["M9", 223.080, 117.000], ["M9", 223.080, 121.000], ["M9", 223.080, 125.000], ["M9", 223.080, 129.000], ["M9", 223.080, 133.000], ["M9", 273.080, 117.000], ["M9", 273.080, 121.000], ["M9", 273.080, 125.000], ["M9", 273.080, 129.000], ["M9", 273.080, 133.000], ["M9", 323.080, 117.000], ["M9", 323.080, 121.000], ["M9", 323.080, 125.000], ["M9", 323.080, 129.000], ["M9", 323.080, 133.000], ["M9", 373.080, 117.000], ["M9", 373.080, 121.000], ["M9", 373.080, 125.000], ["M9", 373.080, 129.000], ["M9", 373.080, 133.000], ["M9", 423.080, 117.000], ["M9", 423.080, 121.000], ["M9", 423.080, 125.000], ["M9", 423.080, 129.000], ["M9", 423.080, 133.000], ["M9", 473.080, 117.000], ["M9", 473.080, 121.000], ["M9", 473.080, 125.000], ["M9", 473.080, 129.000], ["M9", 473.080, 133.000], ["M9", 523.080, 117.000], ["M9", 523.080, 121.000], ["M9", 523.080, 125.000], ["M9", 523.080, 129.000], ["M9", 523.080, 133.000], ["M9", 573.080, 117.000], ["M9", 573.080, 121.000], ["M9", 573.080, 125.000], ["M9", 573.080, 129.000], ["M9", 573.080, 133.000], ["M9", 623.080, 117.000], ["M9", 623.080, 121.000], ["M9", 623.080, 125.000], ["M9", 623.080, 129.000], ["M9", 623.080, 133.000], ["M9", 673.080, 117.000], ["M9", 673.080, 121.000], ["M9", 673.080, 125.000], ["M9", 673.080, 129.000], ["M9", 673.080, 133.000], ["M9", 723.080, 117.000], ["M9", 723.080, 121.000], ["M9", 723.080, 125.000], ["M9", 723.080, 129.000], ["M9", 723.080, 133.000], ["M9", 773.080, 117.000], ["M9", 773.080, 121.000], ["M9", 773.080, 125.000], ["M9", 773.080, 129.000], ["M9", 773.080, 133.000], ["M9", 23.080, 167.000], ["M9", 23.080, 171.000], ["M9", 23.080, 175.000], ["M9", 23.080, 179.000], ["M9", 23.080, 183.000], ["M9", 73.080, 167.000], ["M9", 73.080, 171.000], ["M9", 73.080, 175.000], ["M9", 73.080, 179.000], ["M9", 73.080, 183.000], ["M9", 123.080, 167.000], ["M9", 123.080, 171.000], ["M9", 123.080, 175.000], ["M9", 123.080, 179.000], ["M9", 123.080, 183.000], ["M9", 173.080, 167.000], ["M9", 173.080, 171.000], ["M9", 173.080, 175.000], ["M9", 173.080, 179.000], ["M9", 173.080, 183.000], ["M9", 223.080, 167.000], ["M9", 223.080, 171.000], ["M9", 223.080, 175.000], ["M9", 223.080, 179.000], ["M9", 223.080, 183.000], ["M9", 273.080, 167.000], ["M9", 273.080, 171.000], ["M9", 273.080, 175.000], ["M9", 273.080, 179.000], ["M9", 273.080, 183.000], ["M9", 323.080, 167.000], ["M9", 323.080, 171.000], ["M9", 323.080, 175.000], ["M9", 323.080, 179.000], ["M9", 323.080, 183.000], ["M9", 373.080, 167.000], ["M9", 373.080, 171.000], ["M9", 373.080, 175.000], ["M9", 373.080, 179.000], ["M9", 373.080, 183.000], ["M9", 423.080, 167.000], ["M9", 423.080, 171.000], ["M9", 423.080, 175.000], ["M9", 423.080, 179.000], ["M9", 423.080, 183.000], ["M9", 473.080, 167.000], ["M9", 473.080, 171.000], ["M9", 473.080, 175.000], ["M9", 473.080, 179.000], ["M9", 473.080, 183.000], ["M9", 523.080, 167.000], ["M9", 523.080, 171.000], ["M9", 523.080, 175.000], ["M9", 523.080, 179.000], ["M9", 523.080, 183.000], ["M9", 573.080, 167.000], ["M9", 573.080, 171.000], ["M9", 573.080, 175.000], ["M9", 573.080, 179.000], ["M9", 573.080, 183.000], ["M9", 623.080, 167.000], ["M9", 623.080, 171.000], ["M9", 623.080, 175.000], ["M9", 623.080, 179.000], ["M9", 623.080, 183.000], ["M9", 673.080, 167.000], ["M9", 673.080, 171.000], ["M9", 673.080, 175.000], ["M9", 673.080, 179.000], ["M9", 673.080, 183.000], ["M9", 723.080, 167.000], ["M9", 723.080, 171.000], ["M9", 723.080, 175.000], ["M9", 723.080, 179.000], ["M9", 723.080, 183.000], ["M9", 773.080, 167.000], ["M9", 773.080, 171.000], ["M9", 773.080, 175.000], ["M9", 773.080, 179.000], ["M9", 773.080, 183.000], ["M9", 23.080, 217.000], ["M9", 23.080, 221.000], ["M9", 23.080, 225.000], ["M9", 23.080, 229.000], ["M9", 23.080, 233.000], ["M9", 73.080, 217.000], ["M9", 73.080, 221.000], ["M9", 73.080, 225.000], ["M9", 73.080, 229.000], ["M9", 73.080, 233.000], ["M9", 123.080, 217.000], ["M9", 123.080, 221.000], ["M9", 123.080, 225.000], ["M9", 123.080, 229.000], ["M9", 123.080, 233.000], ["M9", 173.080, 217.000], ["M9", 173.080, 221.000], ["M9", 173.080, 225.000], ["M9", 173.080, 229.000], ["M9", 173.080, 233.000], ["M9", 223.080, 217.000], ["M9", 223.080, 221.000], ["M9", 223.080, 225.000], ["M9", 223.080, 229.000], ["M9", 223.080, 233.000], ["M9", 273.080, 217.000], ["M9", 273.080, 221.000], ["M9", 273.080, 225.000], ["M9", 273.080, 229.000], ["M9", 273.080, 233.000], ["M9", 323.080, 217.000], ["M9", 323.080, 221.000], ["M9", 323.080, 225.000], ["M9", 323.080, 229.000], ["M9", 323.080, 233.000], ["M9", 373.080, 217.000], ["M9", 373.080, 221.000], ["M9", 373.080, 225.000], ["M9", 373.080, 229.000], ["M9", 373.080, 233.000], ["M9", 423.080, 217.000], ["M9", 423.080, 221.000], ["M9", 423.080, 225.000], ["M9", 423.080, 229.000], ["M9", 423.080, 233.000], ["M9", 473.080, 217.000], ["M9", 473.080, 221.000], ["M9", 473.080, 225.000], ["M9", 473.080, 229.000], ["M9", 473.080, 233.000], ["M9", 523.080, 217.000], ["M9", 523.080, 221.000], ["M9", 523.080, 225.000], ["M9", 523.080, 229.000], ["M9", 523.080, 233.000], ["M9", 573.080, 217.000], ["M9", 573.080, 221.000], ["M9", 573.080, 225.000], ["M9", 573.080, 229.000], ["M9", 573.080, 233.000], ["M9", 623.080, 217.000], ["M9", 623.080, 221.000], ["M9", 623.080, 225.000], ["M9", 623.080, 229.000], ["M9", 623.080, 233.000], ["M9", 673.080, 217.000], ["M9", 673.080, 221.000], ["M9", 673.080, 225.000], ["M9", 673.080, 229.000], ["M9", 673.080, 233.000], ["M9", 723.080, 217.000], ["M9", 723.080, 221.000], ["M9", 723.080, 225.000], ["M9", 723.080, 229.000], ["M9", 723.080, 233.000], ["M9", 773.080, 217.000], ["M9", 773.080, 221.000], ["M9", 773.080, 225.000], ["M9", 773.080, 229.000], ["M9", 773.080, 233.000], ["M9", 23.080, 267.000], ["M9", 23.080, 271.000], ["M9", 23.080, 275.000], ["M9", 23.080, 279.000], ["M9", 23.080, 283.000], ["M9", 73.080, 267.000], ["M9", 73.080, 271.000], ["M9", 73.080, 275.000], ["M9", 73.080, 279.000], ["M9", 73.080, 283.000], ["M9", 123.080, 267.000], ["M9", 123.080, 271.000], ["M9", 123.080, 275.000], ["M9", 123.080, 279.000], ["M9", 123.080, 283.000], ["M9", 173.080, 267.000], ["M9", 173.080, 271.000], ["M9", 173.080, 275.000], ["M9", 173.080, 279.000], ["M9", 173.080, 283.000], ["M9", 223.080, 267.000], ["M9", 223.080, 271.000], ["M9", 223.080, 275.000], ["M9", 223.080, 279.000], ["M9", 223.080, 283.000], ["M9", 273.080, 267.000], ["M9", 273.080, 271.000], ["M9", 273.080, 275.000], ["M9", 273.080, 279.000], ["M9", 273.080, 283.000], ["M9", 323.080, 267.000], ["M9", 323.080, 271.000], ["M9", 323.080, 275.000], ["M9", 323.080, 279.000], ["M9", 323.080, 283.000], ["M9", 373.080, 267.000], ["M9", 373.080, 271.000], ["M9", 373.080, 275.000], ["M9", 373.080, 279.000], ["M9", 373.080, 283.000], ["M9", 423.080, 267.000], ["M9", 423.080, 271.000], ["M9", 423.080, 275.000], ["M9", 423.080, 279.000], ["M9", 423.080, 283.000], ["M9", 473.080, 267.000], ["M9", 473.080, 271.000], ["M9", 473.080, 275.000], ["M9", 473.080, 279.000], ["M9", 473.080, 283.000], ["M9", 523.080, 267.000], ["M9", 523.080, 271.000], ["M9", 523.080, 275.000], ["M9", 523.080, 279.000], ["M9", 523.080, 283.000], ["M9", 573.080, 267.000], ["M9", 573.080, 271.000], ["M9", 573.080, 275.000], ["M9", 573.080, 279.000], ["M9", 573.080, 283.000], ["M9", 623.080, 267.000], ["M9", 623.080, 271.000], ["M9", 623.080, 275.000], ["M9", 623.080, 279.000], ["M9", 623.080, 283.000], ["M9", 673.080, 267.000], ["M9", 673.080, 271.000], ["M9", 673.080, 275.000], ["M9", 673.080, 279.000], ["M9", 673.080, 283.000], ["M9", 723.080, 267.000], ["M9", 723.080, 271.000], ["M9", 723.080, 275.000], ["M9", 723.080, 279.000], ["M9", 723.080, 283.000], ["M9", 773.080, 267.000], ["M9", 773.080, 271.000], ["M9", 773.080, 275.000], ["M9", 773.080, 279.000], ["M9", 773.080, 283.000], ["M9", 23.080, 317.000], ["M9", 23.080, 321.000], ["M9", 23.080, 325.000], ["M9", 23.080, 329.000], ["M9", 23.080, 333.000], ["M9", 73.080, 317.000], ["M9", 73.080, 321.000], ["M9", 73.080, 325.000], ["M9", 73.080, 329.000], ["M9", 73.080, 333.000], ["M9", 123.080, 317.000], ["M9", 123.080, 321.000], ["M9", 123.080, 325.000], ["M9", 123.080, 329.000], ["M9", 123.080, 333.000], ["M9", 173.080, 317.000], ["M9", 173.080, 321.000], ["M9", 173.080, 325.000], ["M9", 173.080, 329.000], ["M9", 173.080, 333.000], ["M9", 223.080, 317.000], ["M9", 223.080, 321.000], ["M9", 223.080, 325.000], ["M9", 223.080, 329.000], ["M9", 223.080, 333.000], ["M9", 273.080, 317.000], ["M9", 273.080, 321.000], ["M9", 273.080, 325.000], ["M9", 273.080, 329.000], ["M9", 273.080, 333.000], ["M9", 323.080, 317.000], ["M9", 323.080, 321.000], ["M9", 323.080, 325.000], ["M9", 323.080, 329.000], ["M9", 323.080, 333.000], ["M9", 373.080, 317.000], ["M9", 373.080, 321.000], ["M9", 373.080, 325.000], ["M9", 373.080, 329.000], ["M9", 373.080, 333.000], ["M9", 423.080, 317.000], ["M9", 423.080, 321.000], ["M9", 423.080, 325.000], ["M9", 423.080, 329.000], ["M9", 423.080, 333.000], ["M9", 473.080, 317.000], ["M9", 473.080, 321.000], ["M9", 473.080, 325.000], ["M9", 473.080, 329.000], ["M9", 473.080, 333.000], ["M9", 523.080, 317.000], ["M9", 523.080, 321.000], ["M9", 523.080, 325.000], ["M9", 523.080, 329.000], ["M9", 523.080, 333.000], ["M9", 573.080, 317.000], ["M9", 573.080, 321.000], ["M9", 573.080, 325.000], ["M9", 573.080, 329.000], ["M9", 573.080, 333.000], ["M9", 623.080, 317.000], ["M9", 623.080, 321.000], ["M9", 623.080, 325.000], ["M9", 623.080, 329.000], ["M9", 623.080, 333.000], ["M9", 673.080, 317.000], ["M9", 673.080, 321.000], ["M9", 673.080, 325.000], ["M9", 673.080, 329.000], ["M9", 673.080, 333.000], ["M9", 723.080, 317.000], ["M9", 723.080, 321.000], ["M9", 723.080, 325.000], ["M9", 723.080, 329.000], ["M9", 723.080, 333.000], ["M9", 773.080, 317.000], ["M9", 773.080, 321.000], ["M9", 773.080, 325.000], ["M9", 773.080, 329.000], ["M9", 773.080, 333.000], ["M9", 23.080, 367.000], ["M9", 23.080, 371.000], ["M9", 23.080, 375.000], ["M9", 23.080, 379.000], ["M9", 23.080, 383.000], ["M9", 73.080, 367.000], ["M9", 73.080, 371.000], ["M9", 73.080, 375.000], ["M9", 73.080, 379.000], ["M9", 73.080, 383.000], ["M9", 123.080, 367.000], ["M9", 123.080, 371.000], ["M9", 123.080, 375.000], ["M9", 123.080, 379.000], ["M9", 123.080, 383.000], ["M9", 173.080, 367.000], ["M9", 173.080, 371.000], ["M9", 173.080, 375.000], ["M9", 173.080, 379.000], ["M9", 173.080, 383.000], ["M9", 223.080, 367.000], ["M9", 223.080, 371.000], ["M9", 223.080, 375.000], ["M9", 223.080, 379.000], ["M9", 223.080, 383.000], ["M9", 273.080, 367.000], ["M9", 273.080, 371.000], ["M9", 273.080, 375.000], ["M9", 273.080, 379.000], ["M9", 273.080, 383.000], ["M9", 323.080, 367.000], ["M9", 323.080, 371.000], ["M9", 323.080, 375.000], ["M9", 323.080, 379.000], ["M9", 323.080, 383.000], ["M9", 373.080, 367.000], ["M9", 373.080, 371.000], ["M9", 373.080, 375.000], ["M9", 373.080, 379.000], ["M9", 373.080, 383.000], ["M9", 423.080, 367.000], ["M9", 423.080, 371.000], ["M9", 423.080, 375.000], ["M9", 423.080, 379.000], ["M9", 423.080, 383.000], ["M9", 473.080, 367.000], ["M9", 473.080, 371.000], ["M9", 473.080, 375.000], ["M9", 473.080, 379.000], ["M9", 473.080, 383.000], ["M9", 523.080, 367.000], ["M9", 523.080, 371.000], ["M9", 523.080, 375.000], ["M9", 523.080, 379.000], ["M9", 523.080, 383.000], ["M9", 573.080, 367.000], ["M9", 573.080, 371.000], ["M9", 573.080, 375.000], ["M9", 573.080, 379.000], ["M9", 573.080, 383.000], ["M9", 623.080, 367.000], ["M9", 623.080, 371.000], ["M9", 623.080, 375.000], ["M9", 623.080, 379.000], ["M9", 623.080, 383.000], ["M9", 673.080, 367.000], ["M9", 673.080, 371.000], ["M9", 673.080, 375.000], ["M9", 673.080, 379.000], ["M9", 673.080, 383.000], ["M9", 723.080, 367.000], ["M9", 723.080, 371.000], ["M9", 723.080, 375.000], ["M9", 723.080, 379.000], ["M9", 723.080, 383.000], ["M9", 773.080, 367.000], ["M9", 773.080, 371.000], ["M9", 773.080, 375.000], ["M9", 773.080, 379.000], ["M9", 773.080, 383.000]]
sources.VSS = [["M9", 48.080, 42.000], ["M9", 48.080, 46.000], ["M9", 48.080, 50.000], ["M9", 48.080, 54.000], ["M9", 48.080, 58.000], ["M9", 98.080, 42.000], ["M9", 98.080, 46.000], ["M9", 98.080, 50.000], ["M9", 98.080, 54.000], ["M9", 98.080, 58.000], ["M9", 148.080, 42.000], ["M9", 148.080, 46.000], ["M9", 148.080, 50.000], ["M9", 148.080, 54.000], ["M9", 148.080, 58.000], ["M9", 198.080, 42.000], ["M9", 198.080, 46.000], ["M9", 198.080, 50.000], ["M9", 198.080, 54.000], ["M9", 198.080, 58.000], ["M9", 248.080, 42.000], ["M9", 248.080, 46.000], ["M9", 248.080, 50.000], ["M9", 248.080, 54.000], ["M9", 248.080, 58.000], ["M9", 298.080, 42.000], ["M9", 298.080, 46.000], ["M9", 298.080, 50.000], ["M9", 298.080, 54.000], ["M9", 298.080, 58.000], ["M9", 348.080, 42.000], ["M9", 348.080, 46.000], ["M9", 348.080, 50.000], ["M9", 348.080, 54.000], ["M9", 348.080, 58.000], ["M9", 398.080, 42.000], ["M9", 398.080, 46.000], ["M9", 398.080, 50.000], ["M9", 398.080, 54.000], ["M9", 398.080, 58.000], ["M9", 448.080, 42.000], ["M9", 448.080, 46.000], ["M9", 448.080, 50.000], ["M9", 448.080, 54.000], ["M9", 448.080, 58.000], ["M9", 498.080, 42.000], ["M9", 498.080, 46.000], ["M9", 498.080, 50.000], ["M9", 498.080, 54.000], ["M9", 498.080, 58.000], ["M9", 548.080, 42.000], ["M9", 548.080, 46.000], ["M9", 548.080, 50.000], ["M9", 548.080, 54.000], ["M9", 548.080, 58.000], ["M9", 598.080, 42.000], ["M9", 598.080, 46.000], ["M9", 598.080, 50.000], ["M9", 598.080, 54.000], ["M9", 598.080, 58.000], ["M9", 648.080, 42.000], ["M9", 648.080, 46.000], ["M9", 648.080, 50.000], ["M9", 648.080, 54.000], ["M9", 648.080, 58.000], ["M9", 698.080, 42.000], ["M9", 698.080, 46.000], ["M9", 698.080, 50.000], ["M9", 698.080, 54.000], ["M9", 698.080, 58.000], ["M9", 748.080, 42.000], ["M9", 748.080, 46.000], ["M9", 748.080, 50.000], ["M9", 748.080, 54.000], ["M9", 748.080, 58.000], ["M9", 48.080, 92.000], ["M9", 48.080, 96.000], ["M9", 48.080, 100.000], ["M9", 48.080, 104.000], ["M9", 48.080, 108.000], ["M9", 98.080, 92.000], ["M9", 98.080, 96.000], ["M9", 98.080, 100.000], ["M9", 98.080, 104.000], ["M9", 98.080, 108.000], ["M9", 148.080, 92.000], ["M9", 148.080, 96.000], ["M9", 148.080, 100.000], ["M9", 148.080, 104.000], ["M9", 148.080, 108.000], ["M9", 198.080, 92.000], ["M9", 198.080, 96.000], ["M9", 198.080, 100.000], ["M9", 198.080, 104.000], ["M9", 198.080, 108.000], ["M9", 248.080, 92.000], ["M9", 248.080, 96.000], ["M9", 248.080, 100.000], ["M9", 248.080, 104.000], ["M9", 248.080, 108.000], ["M9", 298.080, 92.000], ["M9", 298.080, 96.000], ["M9", 298.080, 100.000], ["M9", 298.080, 104.000], ["M9", 298.080, 108.000], ["M9", 348.080, 92.000], ["M9", 348.080, 96.000], ["M9", 348.080, 100.000], ["M9", 348.080, 104.000], ["M9", 348.080, 108.000], ["M9", 398.080, 92.000], ["M9", 398.080, 96.000], ["M9", 398.080, 100.000], ["M9", 398.080, 104.000], ["M9", 398.080, 108.000], ["M9", 448.080, 92.000], ["M9", 448.080, 96.000], ["M9", 448.080, 100.000], ["M9", 448.080, 104.000], ["M9", 448.080, 108.000], ["M9", 498.080, 92.000], ["M9", 498.080, 96.000], ["M9", 498.080, 100.000], ["M9", 498.080, 104.000], ["M9", 498.080, 108.000], ["M9", 548.080, 92.000], ["M9", 548.080, 96.000], ["M9", 548.080, 100.000], ["M9", 548.080, 104.000], ["M9", 548.080, 108.000], ["M9", 598.080, 92.000], ["M9", 598.080, 96.000], ["M9", 598.080, 100.000], ["M9", 598.080, 104.000], ["M9", 598.080, 108.000], ["M9", 648.080, 92.000], ["M9", 648.080, 96.000], ["M9", 648.080, 100.000], ["M9", 648.080, 104.000], ["M9", 648.080, 108.000], ["M9", 698.080, 92.000], ["M9", 698.080, 96.000], ["M9", 698.080, 100.000], ["M9", 698.080, 104.000], ["M9", 698.080, 108.000], ["M9", 748.080, 92.000], ["M9", 748.080, 96.000], ["M9", 748.080, 100.000], ["M9", 748.080, 104.000], ["M9", 748.080, 108.000], ["M9", 48.080, 142.000], ["M9", 48.080, 146.000], ["M9", 48.080, 150.000], ["M9", 48.080, 154.000], ["M9", 48.080, 158.000], ["M9", 98.080, 142.000], ["M9", 98.080, 146.000], ["M9", 98.080, 150.000], ["M9", 98.080, 154.000], ["M9", 98.080, 158.000], ["M9", 148.080, 142.000], ["M9", 148.080, 146.000], ["M9", 148.080, 150.000], ["M9", 148.080, 154.000], ["M9", 148.080, 158.000], ["M9", 198.080, 142.000], ["M9", 198.080, 146.000], ["M9", 198.080, 150.000], ["M9", 198.080, 154.000], ["M9", 198.080, 158.000], ["M9", 248.080, 142.000], ["M9", 248.080, 146.000], ["M9", 248.080, 150.000], ["M9", 248.080, 154.000], ["M9", 248.080, 158.000], ["M9", 298.080, 142.000], ["M9", 298.080, 146.000], ["M9", 298.080, 150.000], ["M9", 298.080, 154.000], ["M9", 298.080, 158.000], ["M9", 348.080, 142.000], ["M9", 348.080, 146.000], ["M9", 348.080, 150.000], ["M9", 348.080, 154.000], ["M9", 348.080, 158.000], ["M9", 398.080, 142.000], ["M9", 398.080, 146.000], ["M9", 398.080, 150.000], ["M9", 398.080, 154.000], ["M9", 398.080, 158.000], ["M9", 448.080, 142.000], ["M9", 448.080, 146.000], ["M9", 448.080, 150.000], ["M9", 448.080, 154.000], ["M9", 448.080, 158.000], ["M9", 498.080, 142.000], ["M9", 498.080, 146.000], ["M9", 498.080, 150.000], ["M9", 498.080, 154.000], ["M9", 498.080, 158.000], ["M9", 548.080, 142.000], ["M9", 548.080, 146.000], ["M9", 548.080, 150.000], ["M9", 548.080, 154.000], ["M9", 548.080, 158.000], ["M9", 598.080, 142.000], ["M9", 598.080, 146.000], ["M9", 598.080, 150.000], ["M9", 598.080, 154.000], ["M9", 598.080, 158.000], ["M9", 648.080, 142.000], ["M9", 648.080, 146.000], ["M9", 648.080, 150.000], ["M9", 648.080, 154.000], ["M9", 648.080, 158.000], ["M9", 698.080, 142.000], ["M9", 698.080, 146.000], ["M9", 698.080, 150.000], ["M9", 698.080, 154.000], ["M9", 698.080, 158.000], ["M9", 748.080, 142.000], ["M9", 748.080, 146.000], ["M9", 748.080, 150.000], ["M9", 748.080, 154.000], ["M9", 748.080, 158.000], ["M9", 48.080, 192.000], ["M9", 48.080, 196.000], ["M9", 48.080, 200.000], ["M9", 48.080, 204.000], ["M9", 48.080, 208.000], ["M9", 98.080, 192.000], ["M9", 98.080, 196.000], ["M9", 98.080, 200.000], ["M9", 98.080, 204.000], ["M9", 98.080, 208.000], ["M9", 148.080, 192.000], ["M9", 148.080, 196.000], ["M9", 148.080, 200.000], ["M9", 148.080, 204.000], ["M9", 148.080, 208.000], ["M9", 198.080, 192.000], ["M9", 198.080, 196.000], ["M9", 198.080, 200.000], ["M9", 198.080, 204.000], ["M9", 198.080, 208.000], ["M9", 248.080, 192.000], ["M9", 248.080, 196.000], ["M9", 248.080, 200.000], ["M9", 248.080, 204.000], ["M9", 248.080, 208.000], ["M9", 298.080, 192.000], ["M9", 298.080, 196.000], ["M9", 298.080, 200.000], ["M9", 298.080, 204.000], ["M9", 298.080, 208.000], ["M9", 348.080, 192.000], ["M9", 348.080, 196.000], ["M9", 348.080, 200.000], ["M9", 348.080, 204.000], ["M9", 348.080, 208.000], ["M9", 398.080, 192.000], ["M9", 398.080, 196.000], ["M9", 398.080, 200.000], ["M9", 398.080, 204.000], ["M9", 398.080, 208.000], ["M9", 448.080, 192.000], ["M9", 448.080, 196.000], ["M9", 448.080, 200.000], ["M9", 448.080, 204.000], ["M9", 448.080, 208.000], ["M9", 498.080, 192.000], ["M9", 498.080, 196.000], ["M9", 498.080, 200.000], ["M9", 498.080, 204.000], ["M9", 498.080, 208.000], ["M9", 548.080, 192.000], ["M9", 548.080, 196.000], ["M9", 548.080, 200.000], ["M9", 548.080, 204.000], ["M9", 548.080, 208.000], ["M9", 598.080, 192.000], ["M9", 598.080, 196.000], ["M9", 598.080, 200.000], ["M9", 598.080, 204.000], ["M9", 598.080, 208.000], ["M9", 648.080, 192.000], ["M9", 648.080, 196.000], ["M9", 648.080, 200.000], ["M9", 648.080, 204.000], ["M9", 648.080, 208.000], ["M9", 698.080, 192.000], ["M9", 698.080, 196.000], ["M9", 698.080, 200.000], ["M9", 698.080, 204.000], ["M9", 698.080, 208.000], ["M9", 748.080, 192.000], ["M9", 748.080, 196.000], ["M9", 748.080, 200.000], ["M9", 748.080, 204.000], ["M9", 748.080, 208.000], ["M9", 48.080, 242.000], ["M9", 48.080, 246.000], ["M9", 48.080, 250.000], ["M9", 48.080, 254.000], ["M9", 48.080, 258.000], ["M9", 98.080, 242.000], ["M9", 98.080, 246.000], ["M9", 98.080, 250.000], ["M9", 98.080, 254.000], ["M9", 98.080, 258.000], ["M9", 148.080, 242.000], ["M9", 148.080, 246.000], ["M9", 148.080, 250.000], ["M9", 148.080, 254.000], ["M9", 148.080, 258.000], ["M9", 198.080, 242.000], ["M9", 198.080, 246.000], ["M9", 198.080, 250.000], ["M9", 198.080, 254.000], ["M9", 198.080, 258.000], ["M9", 248.080, 242.000], ["M9", 248.080, 246.000], ["M9", 248.080, 250.000], ["M9", 248.080, 254.000], ["M9", 248.080, 258.000], ["M9", 298.080, 242.000], ["M9", 298.080, 246.000], ["M9", 298.080, 250.000], ["M9", 298.080, 254.000], ["M9", 298.080, 258.000], ["M9", 348.080, 242.000], ["M9", 348.080, 246.000], ["M9", 348.080, 250.000], ["M9", 348.080, 254.000], ["M9", 348.080, 258.000], ["M9", 398.080, 242.000], ["M9", 398.080, 246.000], ["M9", 398.080, 250.000], ["M9", 398.080, 254.000], ["M9", 398.080, 258.000], ["M9", 448.080, 242.000], ["M9", 448.080, 246.000], ["M9", 448.080, 250.000], ["M9", 448.080, 254.000], ["M9", 448.080, 258.000], ["M9", 498.080, 242.000], ["M9", 498.080, 246.000], ["M9", 498.080, 250.000], ["M9", 498.080, 254.000], ["M9", 498.080, 258.000], ["M9", 548.080, 242.000], ["M9", 548.080, 246.000], ["M9", 548.080, 250.000], ["M9", 548.080, 254.000], ["M9", 548.080, 258.000], ["M9", 598.080, 242.000], ["M9", 598.080, 246.000], ["M9", 598.080, 250.000], ["M9", 598.080, 254.000], ["M9", 598.080, 258.000], ["M9", 648.080, 242.000], ["M9", 648.080, 246.000], ["M9", 648.080, 250.000], ["M9", 648.080, 254.000], ["M9", 648.080, 258.000], ["M9", 698.080, 242.000], ["M9", 698.080, 246.000], ["M9", 698.080, 250.000], ["M9", 698.080, 254.000], ["M9", 698.080, 258.000], ["M9", 748.080, 242.000], ["M9", 748.080, 246.000], ["M9", 748.080, 250.000], ["M9", 748.080, 254.000], ["M9", 748.080, 258.000], ["M9", 48.080, 292.000], ["M9", 48.080, 296.000], ["M9", 48.080, 300.000], ["M9", 48.080, 304.000], ["M9", 48.080, 308.000], ["M9", 98.080, 292.000], ["M9", 98.080, 296.000], ["M9", 98.080, 300.000], ["M9", 98.080, 304.000], ["M9", 98.080, 308.000], ["M9", 148.080, 292.000], ["M9", 148.080, 296.000], ["M9", 148.080, 300.000], ["M9", 148.080, 304.000], ["M9", 148.080, 308.000], ["M9", 198.080, 292.000], ["M9", 198.080, 296.000], ["M9", 198.080, 300.000], ["M9", 198.080, 304.000], ["M9", 198.080, 308.000], ["M9", 248.080, 292.000], ["M9", 248.080, 296.000], ["M9", 248.080, 300.000], ["M9", 248.080, 304.000], ["M9", 248.080, 308.000], ["M9", 298.080, 292.000], ["M9", 298.080, 296.000], ["M9", 298.080, 300.000], ["M9", 298.080, 304.000], ["M9", 298.080, 308.000], ["M9", 348.080, 292.000], ["M9", 348.080, 296.000], ["M9", 348.080, 300.000], ["M9", 348.080, 304.000], ["M9", 348.080, 308.000], ["M9", 398.080, 292.000], ["M9", 398.080, 296.000], ["M9", 398.080, 300.000], ["M9", 398.080, 304.000], ["M9", 398.080, 308.000], ["M9", 448.080, 292.000], ["M9", 448.080, 296.000], ["M9", 448.080, 300.000], ["M9", 448.080, 304.000], ["M9", 448.080, 308.000], ["M9", 498.080, 292.000], ["M9", 498.080, 296.000], ["M9", 498.080, 300.000], ["M9", 498.080, 304.000], ["M9", 498.080, 308.000], ["M9", 548.080, 292.000], ["M9", 548.080, 296.000], ["M9", 548.080, 300.000], ["M9", 548.080, 304.000], ["M9", 548.080, 308.000], ["M9", 598.080, 292.000], ["M9", 598.080, 296.000], ["M9", 598.080, 300.000], ["M9", 598.080, 304.000], ["M9", 598.080, 308.000], ["M9", 648.080, 292.000], ["M9", 648.080, 296.000], ["M9", 648.080, 300.000], ["M9", 648.080, 304.000], ["M9", 648.080, 308.000], ["M9", 698.080, 292.000], ["M9", 698.080, 296.000], ["M9", 698.080, 300.000], ["M9", 698.080, 304.000], ["M9", 698.080, 308.000], ["M9", 748.080, 292.000], ["M9", 748.080, 296.000], ["M9", 748.080, 300.000], ["M9", 748.080, 304.000], ["M9", 748.080, 308.000], ["M9", 48.080, 342.000], ["M9", 48.080, 346.000], ["M9", 48.080, 350.000], ["M9", 48.080, 354.000], ["M9", 48.080, 358.000], ["M9", 98.080, 342.000], ["M9", 98.080, 346.000], ["M9", 98.080, 350.000], ["M9", 98.080, 354.000], ["M9", 98.080, 358.000], ["M9", 148.080, 342.000], ["M9", 148.080, 346.000], ["M9", 148.080, 350.000], ["M9", 148.080, 354.000], ["M9", 148.080, 358.000], ["M9", 198.080, 342.000], ["M9", 198.080, 346.000], ["M9", 198.080, 350.000], ["M9", 198.080, 354.000], ["M9", 198.080, 358.000], ["M9", 248.080, 342.000], ["M9", 248.080, 346.000], ["M9", 248.080, 350.000], ["M9", 248.080, 354.000], ["M9", 248.080, 358.000], ["M9", 298.080, 342.000], ["M9", 298.080, 346.000], ["M9", 298.080, 350.000], ["M9", 298.080, 354.000], ["M9", 298.080, 358.000], ["M9", 348.080, 342.000], ["M9", 348.080, 346.000], ["M9", 348.080, 350.000], ["M9", 348.080, 354.000], ["M9", 348.080, 358.000], ["M9", 398.080, 342.000], ["M9", 398.080, 346.000], ["M9", 398.080, 350.000], ["M9", 398.080, 354.000], ["M9", 398.080, 358.000], ["M9", 448.080, 342.000], ["M9", 448.080, 346.000], ["M9", 448.080, 350.000], ["M9", 448.080, 354.000], ["M9", 448.080, 358.000], ["M9", 498.080, 342.000], ["M9", 498.080, 346.000], ["M9", 498.080, 350.000], ["M9", 498.080, 354.000], ["M9", 498.080, 358.000], ["M9", 548.080, 342.000], ["M9", 548.080, 346.000], ["M9", 548.080, 350.000], ["M9", 548.080, 354.000], ["M9", 548.080, 358.000], ["M9", 598.080, 342.000], ["M9", 598.080, 346.000], ["M9", 598.080, 350.000], ["M9", 598.080, 354.000], ["M9", 598.080, 358.000], ["M9", 648.080, 342.000], ["M9", 648.080, 346.000], ["M9", 648.080, 350.000], ["M9", 648.080, 354.000], ["M9", 648.080, 358.000], ["M9", 698.080, 342.000], ["M9", 698.080, 346.000], ["M9", 698.080, 350.000], ["M9", 698.080, 354.000], ["M9", 698.080, 358.000], ["M9", 748.080, 342.000], ["M9", 748.080, 346.000], ["M9", 748.080, 350.000], ["M9", 748.080, 354.000], ["M9", 748.080, 358.000]]

[[mode]]
name = "func"
sdc = ["sdc/jam_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jam_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "jam_lane"
lef = "$lane_views/jam_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/jam_lane_SS.lib", typical = "$lane_views/jam_lane_TT.lib", fast = "$lane_views/jam_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Each lane's port tree in the shift mode is named as a clock of its own
# (sdc/jam_top_shift.sdc): scan_clk as that lane's port select passes it, with
# scan_clk's period and uncertainty.
[[timing.clock]]
name = ["port_shift_*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan ports are timed in the functional mode on their chains' clocks with
# 100 ps outside the top, since no chain data is used there, and in the shift
# mode on scan_clk (each lane's port chain on scan_clk at that lane's port
# tree, port_shift_N).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The specification answers every register access with OKAY, and its
# registers are 32-bit words, so the byte bits of each address go unread
# (Helmsley-JAM interface, Registers).
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (Helmsley-JAM interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words; bits 1:0 of a byte address select bytes, which wstrb covers on writes and reads return whole words"

# Crossings at the top. The lanes synchronize their own resets and port-side
# signals; their configuration lists those synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rx_waiting"]
reason = "each lane's data-waiting flag leaves a port_clk register and enters the core domain only at its gate's two-stage wake synchronizer (u_wake_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["g_mac_slice[*].u_mac_slice.busy"]
reason = "each lane's port-side busy flag (a beat in the MAC slice, the lane's input register or ingress FIFO, or at tx) leaves a port_clk register and enters the core domain only at its gate's two-stage synchronizer (u_busy_sync), for the idle status"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n_*"]
to = ["g_mac_slice[*].u_mac_slice.u_slice_rst_sync.reset_stage1", "g_mac_slice[*].u_mac_slice.u_slice_rst_sync.reset_stage2"]
reason = "the MAC slices reset with their lane's FIFO port side: either reset is asserted asynchronously and released through the slices' synchronizer on the lane's port clock"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_clkctl.u_ctl_rst_root_sync.reset_stage1", "u_clkctl.u_ctl_rst_root_sync.reset_stage2"]
reason = "the register reset is asserted asynchronously and released through its synchronizer on the core clock, whose output feeds the ctl_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clkctl.u_core_rst_sync.reset_stage1", "u_clkctl.u_core_rst_sync.reset_stage2"]
reason = "the core reset is asserted asynchronously and released through the top's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["port_rst_n_*"]
to = ["u_clkctl.g_lane[*].u_gate.u_port_rst_sync.reset_stage1", "u_clkctl.g_lane[*].u_gate.u_port_rst_sync.reset_stage2"]
reason = "each port reset also opens its lane's gate, asserted asynchronously and released through a synchronizer on the ungated core clock beside the gate"

[[crossing]]
scheme = "other"
from = ["port_rst_n_*"]
to = ["u_lane*.port_rst_n"]
reason = "each port reset goes straight to its lane, which synchronizes it into its port clock and its core clock (the lane's own configuration lists those synchronizers)"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
reason = "the core reset goes straight to each lane, which synchronizes it into its core clock and its port clock (the lane's own configuration lists those synchronizers)"
