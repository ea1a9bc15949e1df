#!/usr/bin/env python3
"""Checks testbench transcripts against the reference model."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import pru_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="bench logs, one run each")
    parser.add_argument("--limit", type=int, default=10, help="mismatches printed for each log")
    arguments = parser.parse_args()

    failed = 0
    for log in arguments.logs:
        mismatches = pru_model.run(log.read_text().splitlines())
        if mismatches:
            failed += 1
            print(f"{log}: {len(mismatches)} mismatches")
            for line, text in mismatches[:arguments.limit]:
                print(f"  line {line}: {text}")
        else:
            print(f"{log}: matches the model")
    print(f"{len(arguments.logs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
