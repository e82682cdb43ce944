import re
import sys

# The first scan flop's SE is tied low, so it loads its D input during shift and its chain breaks there.
# The chain still traces from scan_in to scan_out, so only the shift itself can find it.
FLOP = re.compile(r"\b(SDFH\w+)\s+(\\\S+|\w+)(\s*\([^;]*?\.SE\()([^)]*?)\)", re.S)

path = sys.argv[1]
with open(path) as file:
    text = file.read()
match = FLOP.search(text)
if match is None:
    sys.exit(f"no scan flop in {path}")
text = text[:match.start(4)] + "1'b0" + text[match.end(4):]
with open(path, "w") as file:
    file.write(text)
print(f"scan enable of {match.group(2)} ({match.group(1)}) tied low in {path}, was {match.group(4).strip()}")
