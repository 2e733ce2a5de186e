#!/usr/bin/env python3
"""Odd-word matches of a case."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import bpc_model  # noqa: E402

parser = argparse.ArgumentParser(description="List the matches of a case whose source starts at byte 7 of an odd "
                                             "history word and runs past the 9 bytes that its word pair holds.")
parser.add_argument("case", nargs="+")
parser.add_argument("--at-least", type=int, default=1, help="fail below this many such matches in all cases")
arguments = parser.parse_args()

# Walk every plane token of every frame, since the source's place in its word follows from offset and distance
found = 0
for case in arguments.case:
    print(f"odd-word matches: reading {case}")
    input_beats, _, table_words, table_enable = bpc_model.read_case(case)
    frames = bpc_model.run(input_beats, table_words, table_enable)
    for number, frame in enumerate(frames):
        for plane, coded in enumerate(frame.planes):
            for token in coded.tokens:
                if not token.is_match:
                    continue
                source = token.position - token.distance
                if source % 16 == 15 and token.length > 9:
                    found += 1
                    if found <= 5:
                        print(f"  frame {number} plane {plane}: offset {token.position} distance {token.distance} "
                              f"length {token.length}")

print(f"odd-word matches: {found} in {len(arguments.case)} case(s)")
if found < arguments.at_least:
    print(f"odd-word matches: FAIL, at least {arguments.at_least} needed")
    sys.exit(1)
print("odd-word matches: PASS")
