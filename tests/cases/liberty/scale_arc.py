import argparse
import re
import sys


def group_end(text, open_at):
    """Index just past the brace that closes the group opened at open_at."""
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces after offset {open_at}")


def timing_group(text, pin, timing_type):
    """Start and end of the pin's timing group of that type."""
    pin_at = text.find(f'pin("{pin}")')
    if pin_at < 0:
        raise ValueError(f"no pin {pin}")
    pin_end = group_end(text, text.index("{", pin_at))
    for match in re.finditer(r"timing\(\)\s*\{", text[pin_at:pin_end]):
        start = pin_at + match.start()
        end = group_end(text, pin_at + match.end() - 1)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
            return start, end
    raise ValueError(f"pin {pin} has no {timing_type} arc")


def scale_values(group, factor):
    def scale(match):
        numbers = [float(value) for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value * factor:.5f}" for value in numbers) + '")'

    return re.sub(r'values\("([^"]*)"\)', scale, group)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a block's Liberty model with one arc scaled or dropped, as a bad input "
        "for scripts/liberty_check.tcl."
    )
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="m_axis_tvalid")
    parser.add_argument("--type", default="rising_edge")
    parser.add_argument("--factor", type=float, default=1.1)
    parser.add_argument("--drop", action="store_true", help="remove the arc instead")
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()
    try:
        start, end = timing_group(text, args.pin, args.type)
    except ValueError as error:
        sys.exit(f"scale_arc: {error}")
    replacement = "" if args.drop else scale_values(text[start:end], args.factor)
    with open(args.target, "w") as file:
        file.write(text[:start] + replacement + text[end:])
    change = "dropped" if args.drop else f"scaled by {args.factor}"
    print(f"scale_arc: {args.pin} {args.type} {change} in {args.target}")


if __name__ == "__main__":
    main()
