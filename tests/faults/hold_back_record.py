import sys

DELAY = 2049  # one cycle over the band latency limit

# The records of the first band that sends any leave DELAY cycles later, and the log is put back in edge
# order around them.
path = sys.argv[1]
with open(path) as file:
    lines = file.read().splitlines()
header = [line for line in lines if line.split()[1] in ("run", "expect")]
end = [line for line in lines if line.split()[1] == "end"]
body = [line.split() for line in lines if line.split()[1] not in ("run", "expect", "end")]
records = [words for words in body if words[1] == "east" and words[5].isdigit()]
if not records:
    sys.exit(f"no band record in {path}")
band = records[0][3:6]
held = 0
for words in body:
    if words[1] == "east" and words[3:6] == band:
        words[2] = str(int(words[2]) + DELAY)
        held += 1
body.sort(key=lambda words: int(words[2]))
with open(path, "w") as file:
    file.write("\n".join(header + [" ".join(words) for words in body] + end) + "\n")
print(f"{held} records of frame {band[1]} band {band[2]} held back {DELAY} cycles in {path}")
