import re
import sys
from pathlib import Path

# the gate in front of carrier 0's step_now[0] turned from NOR2 to OR2 in the routed release 1.1 netlist
path = Path(sys.argv[1])
text = path.read_text()
register = re.search(r"sg13g2_sdfrbpq_1 \\g_carrier\[0\]\.u_branch\.u_rate_loop\.step_now\[0\]\S*\s+\((.*?)\);", text, re.S)
if not register:
    sys.exit(f"{path}: no step_now[0] register of carrier 0")
net = re.search(r"\.D\((\S+?)\)", register.group(1)).group(1)
driver = re.compile(r"sg13g2_nor2_1 (\S+) \(([^;]*?)\.Y\(" + re.escape(net) + r"\)", re.S)
text, count = driver.subn(lambda match: f"sg13g2_or2_1 {match.group(1)} ({match.group(2)}.X({net})", text, count=1)
if count != 1:
    sys.exit(f"{path}: step_now[0] of carrier 0 is not driven by a NOR2")
path.write_text(text)
print(f"{path}: the NOR2 in front of carrier 0's step_now[0] is an OR2")
