"""Holds the arbiter loop's worst path, from the flow's loop report, to its bound at SS."""
import re
import sys

if len(sys.argv) != 2:
    raise SystemExit("usage: check_arbiter_loop.py REPORT")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    print(f"arbiter loop: {error}")
    sys.exit(2)
found = re.findall(r"^arbiter loop: worst path (\S+) to (\S+), arrival (-?[\d.]+) ps, required (-?[\d.]+) ps, "
                   r"slack (-?[\d.]+) ps against (\d+) ps$", text, re.MULTILINE)
if len(found) != 1:
    print(f"arbiter loop: {sys.argv[1]} has {len(found)} summary lines, expected one")
    sys.exit(2)
start, end, arrival, required, slack, bound = found[0]
met = float(slack) >= 0
print(f"arbiter loop: {start} to {end}, arrival {float(arrival):.1f} ps, required {float(required):.1f} ps "
      f"(bound {bound} ps, clock latencies included), slack {float(slack):.1f} ps, {'met' if met else 'MISSED'}")
sys.exit(0 if met else 1)
