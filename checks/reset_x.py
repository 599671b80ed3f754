#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

FIGURES = {
    "line": r"line cycles with an unknown egress control: (\d+)",
    "fabric": r"fabric cycles with an unknown AHB control: (\d+)",
    "answers": r"answers seen: (\d+)",
}


def fail(text):
    print(f"RESET X FAIL: {text}")
    sys.exit(1)


def simulate(label, design, args, command):
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    if len(files) < 5:
        fail(f"no cell models in {args.cells}")
    files += args.models + design + [args.testbench]
    for path in files:
        if not os.path.exists(path):
            fail(f"missing {path}")
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    log = os.path.join(work, "simulation.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(shlex.split(command.format(files=file_list, top="reset_x_tb")),
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"{label}: the simulation did not end within {args.timeout} s")
    except OSError as error:
        fail(f"{label}: the simulator did not start: {error}")
    text = open(log).read()
    for line in text.splitlines():
        if re.search(r"egr_valid \S+, egr_trib|ahb_hreadyout \S+, ahb_hresp", line):
            print(f"  {line.strip()}")
    figures = {}
    for name, pattern in FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            print("\n".join(text.splitlines()[-10:]))
            fail(f"{label}: the simulation printed no count of {name}")
        figures[name] = int(match.group(1))
    print(f"{label}: {figures['line']} line and {figures['fabric']} fabric cycles with an unknown control, "
          f"{figures['answers']} answers")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-10:]))
    return result.returncode == 0 and figures["line"] == 0 and figures["fabric"] == 0 and figures["answers"] > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    command = os.environ.get("RESET_SIM_CMD", "")
    if not command:
        fail("RESET_SIM_CMD is not set")

    passed = simulate("rtl", args.rtl, args, command)
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail(f"no netlist {args.netlist}")
        # the kit's models are of the regular flavour, and the other two have the same function
        netlist = os.path.join(args.work, "netlist_rvt.v")
        with open(args.netlist) as source, open(netlist, "w") as copy:
            for line in source:
                copy.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
        passed = simulate("netlist", [netlist], args, command) and passed

    if not passed:
        fail("a control output is unknown after reset, or the run did not end cleanly")
    print("RESET X PASS")


if __name__ == "__main__":
    main()
