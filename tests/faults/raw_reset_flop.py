import re
import sys
from pathlib import Path

# the first clk_fab scan flop cleared straight from rst_fab_n, around the synchronizer that test_mode holds off
path = Path(sys.argv[1])
text = path.read_text()
text, count = re.subn(r"(sg13g2_sdf\w+\s+(\S+)\s+\([^;]*?\.CLK\(\w*clk_fab\)[^;]*?\.RESET_B\()[^)]*(\))", r"\1rst_fab_n\3",
                      text, count=1)
if count != 1:
    sys.exit(f"{path}: no clk_fab scan flop with a reset pin")
path.write_text(text)
print(f"{path}: a clk_fab scan flop reset from rst_fab_n")
