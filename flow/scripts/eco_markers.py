"""New router markers between nets after the ECO's route"""

import argparse
import re
import sys


def fail(message):
    print(f"eco_markers: {message}")
    sys.exit(2)


def markers(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for block in text.split("violation type:")[1:]:
        sources = re.search(r"srcs:([^\n]*)", block)
        if not sources:
            fail(f"a marker without sources in {path}")
        nets = sorted(set(re.findall(r"net:(\S+)", sources.group(1))))
        if not re.search(r"bbox = ", block):
            fail(f"a marker without a box in {path}")
        if len(nets) >= 2:
            found[" ".join(block.split())] = nets
    return found


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("nets")
arguments = parser.parse_args()

# Compare the markers between nets
before = markers(arguments.before)
after = markers(arguments.after)
new = {text: nets for text, nets in after.items() if text not in before}
print(f"eco_markers: {len(before)} markers between nets before the route, "
      f"{len(after)} after, {len(new)} new")
for text in sorted(new):
    print(f"eco_markers:   {text}")

# List the nets to route again
names = sorted({name for nets in new.values() for name in nets})
with open(arguments.nets, "w") as stream:
    stream.write("".join(name + "\n" for name in names))
sys.exit(1 if new else 0)
