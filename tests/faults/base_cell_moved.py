import re
import sys
from pathlib import Path

# one placed cell of the base layout moved by a site, as a base rebuilt from other sources would differ
path = Path(sys.argv[1])
text = path.read_text()


def shift(match):
    return f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"


text, count = re.subn(r"(- _\d+_ sg13g2_\w+ \+ PLACED \( )(\d+)( \d+ \) \w+ ;)", shift, text, count=1)
if count != 1:
    sys.exit(f"{path}: no placed cell")
path.write_text(text)
print(f"{path}: one placed cell moved by a site")
