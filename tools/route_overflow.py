import re
import sys

# laypnr's global route prints GRT-9010 when gcell edges are left over the
# adjusted capacity at the end of a pass, and nothing when none is left. An
# incremental pass starts with GRT-0752 when it meets overflow. The last pass
# in the log decides.
PASS_START = re.compile(r"\[INFO GRT-(9038|0752)\]")
LEFT_OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity")

status = 0
for path in sys.argv[1:]:
    passes = 0
    left = 0
    with open(path) as log:
        for line in log:
            if PASS_START.search(line):
                passes += 1
                left = 0
            found = LEFT_OVER.search(line)
            if found:
                left = int(found.group(1))
    if passes == 0:
        print(f"FAIL global route overflow: no routing pass in {path}")
        status = 1
    elif left:
        print(f"FAIL global route overflow: {left} gcell edges over the adjusted capacity at the end of {path}")
        status = 1
    else:
        print(f"PASS global route overflow: no gcell edge over the adjusted capacity at the end of {path}")
sys.exit(status)
