import re
import sys

GATE = re.compile(r"\bICGx\w+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def bypass(match):
    pins = dict(CONNECTION.findall(match.group(2)))
    return f"BUFx4_ASAP7_75t_R {match.group(1)} (.A({pins['CLK']} ), .Y({pins['GCLK']} ));"


path = sys.argv[1]
with open(path) as file:
    text = file.read()
text, count = GATE.subn(bypass, text)
if count == 0:
    sys.exit(f"no clock gate in {path}")
with open(path, "w") as file:
    file.write(text)
print(f"{count} clock gates in {path} replaced by buffers")
