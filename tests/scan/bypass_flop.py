#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--skip", type=int, default=1000, help="scan flops passed over before the one bypassed")
    args = parser.parse_args()

    text = args.netlist.read_text()
    flop_pattern = re.compile(r"SDF\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    flops = []
    for found in flop_pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(2)))
        flops.append((found, pins))
    by_scan_in = {pins["SI"].strip(): (found, pins) for found, pins in flops if "SI" in pins}

    # The flop after the bypassed one takes the bypassed flop's scan input.
    for found, pins in flops[args.skip:]:
        following = by_scan_in.get(pins.get("QN", "").strip())
        if following is None:
            continue
        after_match, after_pins = following
        statement = after_match.group(0)
        changed = re.sub(r"\.SI\(\s*%s\s*\)" % re.escape(after_pins["SI"].strip()),
                         ".SI(%s)" % pins["SI"], statement, count=1)
        args.output.write_text(text[:after_match.start()] + changed + text[after_match.end():])
        print(f"bypassed {found.group(1).strip()}: {after_match.group(1).strip()} now takes {pins['SI'].strip()}")
        return 0
    print("no scan flop with a follower in its chain")
    return 1


if __name__ == "__main__":
    sys.exit(main())
