#!/usr/bin/env python3
import re
import sys

# The simulator escapes the dots and dollar signs of the flat netlist's instance names, and the timer's
# SAIF reader does not undo them, so no flop, clock gate or SRAM (such as g_lane[0].u_lane.coef_index[0]$_DFFE_PP_)
# was annotated. Escaped brackets are read as they are.
ESCAPED = re.compile(r"\\([.$])")

with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        target.write(ESCAPED.sub(r"\1", line))
