#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def run_result(folder):
    log = folder / "sim.log"
    status = folder / "sim.exit"
    text = log.read_text(errors="replace") if log.exists() else ""
    code = status.read_text().strip() if status.exists() else "missing"
    lines = text.splitlines()
    passed = code == "0" and any(line.startswith("BENCH PASS") for line in lines) \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    failed = code != "0" and any(line.startswith("BENCH FAIL") for line in lines)
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    return passed, failed, code, first_error


def main(argv=None):
    parser = argparse.ArgumentParser(description="Verdict of one copy of the release 1.1 mutant runs.")
    parser.add_argument("copy", type=Path, help="the copy's folder, one subfolder per run")
    parser.add_argument("--good", action="store_true", help="the unedited copy, which must pass every run")
    args = parser.parse_args(argv)
    name = args.copy.name
    runs = sorted(path for path in args.copy.iterdir() if path.is_dir())
    if not runs:
        print(f"mutant {name}: no run folder")
        return 1
    results = {path.name: run_result(path) for path in runs}

    if args.good:
        missed = [test for test, (passed, _, code, error) in results.items() if not passed]
        for test in missed:
            print(f"good copy: {test} does not pass (exit {results[test][2]}) {results[test][3]}")
        if missed:
            return 1
        print(f"good copy: {', '.join(results)} pass")
        return 0

    caught = [test for test, (_, failed, _, _) in results.items() if failed]
    if not caught:
        print(f"mutant {name}: survives {', '.join(results)}")
        return 1
    print(f"mutant {name}: caught by {', '.join(caught)}: {results[caught[0]][3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
