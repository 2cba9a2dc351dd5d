#!/usr/bin/env python3
# ============================================================================
# run_scan_check.py : scan flush of a placed netlist
# ============================================================================
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
MODELS = [ROOT / "scripts/reset_check/models/fakeram_256x64.v",
          ROOT / "scripts/reset_check/models/ICGx1_ASAP7_75t_R.v",
          *sorted((HERE / "models").glob("*.v"))]

# Cell libraries by Vt, read in place from the platform
LIBRARY_FAMILIES = ["AO_{vt}_TT_nldm_211120.lib.gz",
                    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                    "OA_{vt}_TT_nldm_211120.lib.gz",
                    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                    "SEQ_{vt}_TT_nldm_220123.lib"]

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+end inverter (yes|no)")
MINIMUM_WINDOW = 256


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                env=env, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{command[0]} did not complete ({error})")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return result.stdout


def read_chains(report):
    if not report.is_file():
        raise CheckError(f"chain report {report} not found")
    chains = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            index, clock, flops, inverter = match.groups()
            chains[int(index)] = (int(flops), inverter == "yes")
    if not chains:
        raise CheckError(f"no chain lines in {report}")
    return chains


def expected_chains(level, report, tile_report):
    chains = read_chains(report)
    if level == "ope_cluster":
        # Chains 0 to 15 run through the tiles' own chains 0 to 3.
        tile = read_chains(tile_report)
        for instance in range(4):
            for index, entry in tile.items():
                chains[4 * instance + index] = entry
    return chains


def write_netlist(odb, netlist, out, timeout):
    if not odb.is_file():
        raise CheckError(f"database {odb} not found")
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-exit", "-threads", "2", str(HERE / "write_netlist.tcl")],
        out / f"{netlist.stem}.log", timeout, env=env)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no {netlist}")


def write_cell_models(platform, out, timeout):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in LIBRARY_FAMILIES:
            path = platform / "lib/NLDM" / ("asap7sc7p5t_" + family.format(vt=vt))
            if not path.is_file():
                raise CheckError(f"library {path} not found")
            libraries.append(path)
    # Cells without a function, the clock gate among them, are skipped here
    # and get their own models.
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    cells = out / "cells.v"
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"],
        out / "cells.log", timeout)
    return cells


def parse_trace(trace, chains, cycles):
    if not trace.is_file():
        raise CheckError(f"no trace {trace}")
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for line in trace.read_text().split("\n"):
        fields = line.split()
        if len(fields) != 3:
            continue
        applied, observed = fields[1], fields[2]
        if len(applied) != chains or len(observed) != chains:
            raise CheckError(f"trace line '{line}' does not hold {chains} chains")
        for chain in range(chains):
            # Bit strings are printed most significant first.
            inputs[chain].append(applied[chains - 1 - chain])
            outputs[chain].append(observed[chains - 1 - chain])
    if len(inputs[0]) != cycles:
        raise CheckError(f"trace holds {len(inputs[0])} cycles, expected {cycles}")
    return inputs, outputs


def find_delays(applied, observed):
    """Every delay and inversion under which the output repeats the input."""
    found = []
    total = len(applied)
    for delay in range(1, total - MINIMUM_WINDOW + 1):
        for inverted in (False, True):
            flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
            if all(flip.get(applied[cycle - delay]) == observed[cycle]
                   for cycle in range(delay, total)):
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["ope_tile", "ope_cluster"], default="ope_tile")
    parser.add_argument("--odb", help="placed database of the level")
    parser.add_argument("--tile-odb", default=str(ROOT / "build/ope_tile/3_3_place.odb"))
    parser.add_argument("--chains", help="chain report of the level")
    parser.add_argument("--tile-chains", default=str(ROOT / "build/ope_tile/reports/scan_chains.txt"))
    parser.add_argument("--out", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    level = args.level
    cluster = level == "ope_cluster"
    odb = pathlib.Path(args.odb or ROOT / ("build/ope_cluster/3_place.odb" if cluster
                                           else "build/ope_tile/3_3_place.odb")).resolve()
    report = pathlib.Path(args.chains or ROOT / f"build/{level}/reports/scan_chains.txt")
    out = pathlib.Path(args.out or ROOT / f"build/checks/scan_{level}").resolve()
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    chain_count = 20 if cluster else 4

    try:
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        out.mkdir(parents=True, exist_ok=True)
        expected = expected_chains(level, report, pathlib.Path(args.tile_chains))
        if sorted(expected) != list(range(chain_count)):
            raise CheckError(f"chain reports list chains {sorted(expected)}, expected 0 to {chain_count - 1}")
        longest = max(flops for flops, _ in expected.values())
        cycles = longest + 2 * MINIMUM_WINDOW

        # Netlists and cell models
        start = time.monotonic()
        netlists = []
        if cluster:
            netlists.append(out / "ope_tile.v")
            write_netlist(pathlib.Path(args.tile_odb).resolve(), netlists[-1], out, args.timeout)
        netlists.append(out / f"{level}.v")
        write_netlist(odb, netlists[-1], out, args.timeout)
        cells = write_cell_models(platform, out, args.timeout)

        # Build
        objects = out / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", "2",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-CFLAGS", "-O1", "--top-module", "scan_check_tb",
                   f"-DSCAN_CHAINS={chain_count}", "-Mdir", str(objects)]
        if cluster:
            command.append("-DSCAN_CLUSTER")
        command += [str(HERE / "scan_check_tb.sv"), *map(str, MODELS), str(cells), *map(str, netlists)]
        run(command, out / "verilator.log", args.timeout)
        built = time.monotonic()

        # Shift from a random start state
        trace = out / "scan_trace.txt"
        trace.unlink(missing_ok=True)
        run([str(objects / "Vscan_check_tb"), f"+cycles={cycles}",
             "+verilator+seed+11", "+verilator+rand+reset+2"],
            out / "simulation.log", args.timeout, cwd=out)
        simulated = time.monotonic()
        inputs, outputs = parse_trace(trace, chain_count, cycles)
    except CheckError as error:
        print(f"scan check: {error}")
        print("SCAN CHECK FAIL")
        return 1

    print(f"scan check: {level} from {odb.name}, {chain_count} chains, {cycles} shift cycles")
    failures = 0
    for chain in range(chain_count):
        flops, inverter = expected[chain]
        inverted_expected = (flops + int(inverter)) % 2 == 1
        found = find_delays(inputs[chain], outputs[chain])
        wanted = (flops, inverted_expected)
        polarity = "inverted" if inverted_expected else "unchanged"
        if found == [wanted]:
            print(f"scan check: chain {chain:2d}  length {flops:5d}  data {polarity:9s}  as in the chain report")
            continue
        failures += 1
        seen = ", ".join(f"length {delay} {'inverted' if inverted else 'unchanged'}"
                         for delay, inverted in found) or "no delay repeats the input"
        print(f"scan check: chain {chain:2d}  expected length {flops} {polarity}, found {seen}")
    print(f"scan check: netlists and build {built - start:.0f} s, simulation {simulated - built:.1f} s")
    print("SCAN CHECK PASS" if failures == 0 else "SCAN CHECK FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
