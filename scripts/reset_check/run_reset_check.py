#!/usr/bin/env python3
# ============================================================================
# run_reset_check.py : build and run the four-state reset check
# ============================================================================
import argparse
import json
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def fail(message, log=None):
    print(f"reset check: {message}")
    if log is not None:
        print(log.rstrip())
    print("RESET CHECK FAIL 1")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=str(ROOT), help="tree that holds rtl/")
    parser.add_argument("--out", default=str(ROOT / "build/checks/reset"))
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    source = pathlib.Path(args.source).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # File list
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [source / name for name in design["files"]]
    missing = [str(path) for path in rtl if not path.is_file()]
    if missing:
        fail("missing source " + " ".join(missing))
    models = sorted((HERE / "models").glob("*.v"))
    bench = HERE / "reset_check_tb.sv"

    # Build
    image = out / "reset_check.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_check_tb",
               str(bench), *map(str, models), *map(str, rtl)]
    start = time.monotonic()
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not complete ({error})")
    # Icarus reports partial sensitivity of always_comb as "sorry", which
    # changes nothing for this check, so those lines are dropped.
    messages = [line for line in build.stderr.splitlines()
                if "constant selects in always_* processes" not in line]
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not image.is_file():
        fail(f"iverilog exited with {build.returncode}", "\n".join(messages))
    for line in messages:
        print(line)
    built = time.monotonic()

    # Simulation
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not complete ({error})")
    finished = time.monotonic()
    (out / "run.log").write_text(run.stdout + run.stderr)

    lines = [line for line in run.stdout.splitlines()
             if not line.startswith("VCD") and "$finish called" not in line]
    for line in lines:
        if line.startswith("reset check:"):
            print(line)
    print(f"reset check: build {built - start:.1f} s, simulation {finished - built:.1f} s")

    verdicts = [line for line in lines if line.startswith("RESET CHECK ")]
    if run.returncode != 0 or not verdicts:
        fail(f"vvp exited with {run.returncode} and no verdict", run.stderr)
    print(verdicts[-1])
    return 0 if verdicts[-1] == "RESET CHECK PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
