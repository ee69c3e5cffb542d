#!/usr/bin/env python3
"""Four-state Icarus run of the top RTL after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Cycles sampled after the release: idle, accesses, a swath and its drain
MINIMUM_CYCLES = 3000

# Register accesses of the bench and their answers (ID, THRESHOLD[0], LOOP_GAIN,
# an unmapped address with SLVERR)
ACCESSES = [
    "read 0x000 data 4d445043 resp 00",
    "write 0x100 data 0000005a resp 00",
    "read 0x100 data 0000005a resp 00",
    "write 0x010 data 00001234 resp 00",
    "read 0x010 data 00001234 resp 00",
    "read 0x7fc data 00000000 resp 10",
]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", choices=("noreset", "force"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Icarus 12 compiles the RTL but loses register writes
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.match(r"Icarus Verilog version (\d+)\.", version)
    if not match or int(match.group(1)) < 13:
        fail(f"Icarus Verilog 13 or newer needed, found: {version.splitlines()[0] if version else 'nothing'}")
    os.makedirs(args.out, exist_ok=True)

    # RTL as the design lists it, with the kit's cell and SRAM models
    with open(need_file(args.design)) as handle:
        design = json.load(handle)
    if design.get("top") != "dpc_top":
        fail(f"{args.design}: top is {design.get('top')}, not dpc_top")
    root = os.path.dirname(os.path.abspath(args.design))
    sources = [need_file(os.path.join(root, path)) for path in design["files"]]
    includes = [os.path.join(root, path) for path in design.get("inc") or []]
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    models = [need_file(os.path.join(reference, path)) for path in (
        "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    simulation = os.path.join(args.out, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "four_state_tb"]
    command += [f"-I{path}" for path in includes]
    command += [need_file(os.path.join(HERE, "four_state_tb.sv"))] + sources + models
    run(command, os.path.join(args.out, "compile.log"), 300)

    log = os.path.join(args.out, "four_state.log")
    command = ["vvp", "-n", simulation]
    if args.plant:
        command.append(f"+plant={args.plant}")
        print(f"planted: {args.plant}")
    run(command, log, args.timeout)

    # Every line of the run is read
    accesses = []
    traffic = None
    stalls = []
    unknown_lines = 0
    result = None
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"(read|write) 0x[0-9a-f]{3} data [0-9a-fxz]{8} resp [01xz]{2}$", line):
            accesses.append(line)
            print(line)
        elif re.match(r"four state: (write to|read of|no response to the (write to|read of)) 0x[0-9a-f]{3}( not accepted)?$", line):
            stalls.append(line)
            print(line)
        elif re.match(r"unknown at cycle \d+: ", line):
            unknown_lines += 1
            print(line)
        elif re.match(r"traffic diff beats \d+ patch records \d+$", line):
            traffic = [int(number) for number in re.findall(r"\d+", line)]
            print(line)
        elif re.match(r"four state end cycles \d+ unknown \d+$", line):
            result = [int(number) for number in re.findall(r"\d+", line)]
        else:
            fail(f"{log}: unparsed line: {line}")
    if result is None:
        fail(f"{log}: the run did not reach its end")
    cycles, unknown = result
    if unknown != 0:
        print(f"four-state: FAIL, a control output unknown in {unknown} of {cycles} cycles after reset")
        return 1
    if stalls:
        fail(f"{log}: a register access stalled")
    if traffic is None or traffic[0] == 0:
        fail(f"{log}: no difference beat left the top")
    if accesses != ACCESSES:
        fail(f"{log}: register accesses differ from the register map")
    if cycles < MINIMUM_CYCLES:
        fail(f"{log}: only {cycles} cycles checked after reset")
    if unknown_lines != 0:
        fail(f"{log}: unknown cycles reported but not counted")
    print(f"four-state: PASS, no control output unknown in {cycles} cycles after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state: FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"four-state: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
