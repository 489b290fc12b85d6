#!/usr/bin/env python3
"""Design file of the fast grade (release 1.2).

Reads the design file of the patched copy of the sources and changes the clocks, clk to 0.909 ns and aclk to
1.818 ns, period and target alike, and the flow constraints to the fast grade's. The bench and the power check
run the clocks at these periods. A clock that the file does not have, or one that it has twice, stops the
script.
"""
import json
import sys

FAST_CLOCKS_NS = {"clk": 0.909, "aclk": 1.818}
FAST_FLOW_SDC = ["constraints/fast/flow.sdc"]

source, output = sys.argv[1:3]
design = json.load(open(source))
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(FAST_CLOCKS_NS):
    sys.exit(f"fast_design.py: expected the clocks {sorted(FAST_CLOCKS_NS)}, found {ports}")
for clock in design["clocks"]:
    clock["period_ns"] = FAST_CLOCKS_NS[clock["port"]]
    clock["target_ns"] = FAST_CLOCKS_NS[clock["port"]]
if design["flow"]["sdc"] != ["constraints/flow.sdc"]:
    sys.exit(f"fast_design.py: expected the flow constraints constraints/flow.sdc, found {design['flow']['sdc']}")
design["flow"]["sdc"] = FAST_FLOW_SDC
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
