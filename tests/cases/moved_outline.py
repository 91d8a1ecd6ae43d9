#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_def")
    parser.add_argument("bad_def")
    parser.add_argument("--pin", required=True, help="moved by one track of its layer along its edge")
    parser.add_argument("--macro", required=True, help="moved east by one site")
    arguments = parser.parse_args()

    die = None
    site_step = None
    tracks = {}
    section = None
    pin_layer = None
    in_pin = False
    moved = []
    with open(arguments.good_def) as source, open(arguments.bad_def, "w") as output:
        for line in source:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                die = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[:1] == ["ROW"] and site_step is None:
                site_step = int(words[words.index("STEP") + 1])
            elif words[:1] == ["TRACKS"]:
                tracks[(words[1], words[-2])] = int(words[words.index("STEP") + 1])
            elif words[:1] in (["PINS"], ["COMPONENTS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:2] == ["-", arguments.macro]:
                match = PLACEMENT.search(line)
                x, y = int(match.group(2)), int(match.group(3))
                line = line.replace(match.group(0), f"+ {match.group(1)} ( {x + site_step} {y} )")
                moved.append(f"{arguments.macro} from x {x} to {x + site_step} (one site)")
            elif section == "PINS" and words[:2] == ["-", arguments.pin]:
                in_pin = True
            if in_pin:
                layer = re.search(r"\+ LAYER (\S+)", line)
                if layer:
                    pin_layer = layer.group(1)
                match = PLACEMENT.search(line)
                if match:
                    x, y = int(match.group(2)), int(match.group(3))
                    # a pin nearer the west or east edge than the south or north one moves along y
                    along_y = min(x - die[0], die[2] - x) < min(y - die[1], die[3] - y)
                    step = tracks[("Y" if along_y else "X", pin_layer)]
                    new_x, new_y = (x, y + step) if along_y else (x + step, y)
                    line = line.replace(match.group(0), f"+ {match.group(1)} ( {new_x} {new_y} )")
                    moved.append(f"{arguments.pin} from ({x}, {y}) to ({new_x}, {new_y}) (one {pin_layer} track)")
                if line.rstrip().endswith(";"):
                    in_pin = False
            output.write(line)
    if len(moved) != 2:
        sys.exit(f"moved_outline: found {len(moved)} of the pin {arguments.pin} and the macro {arguments.macro}")
    print("moved_outline: " + ", ".join(moved))


if __name__ == "__main__":
    main()
