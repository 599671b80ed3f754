#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 8


def fail(text):
    print(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of the top module as (cell, name, {pin: net})."""
    text = open(path).read()
    start = text.find("module srs")
    if start < 0:
        fail(f"no module srs in {path}")
    body = text[start:text.find("endmodule", start)]
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for text in body.split(";")[1:]:
        text = text.strip()
        # a scan output joined to a flop's net is written as an assign, and is traced as a buffer
        alias = re.fullmatch(r"assign\s+(scan_out\[\d+\])\s*=\s*(\\\S+|[\w\[\]]+)", text)
        if alias:
            instances.append(("assign", f"assign {alias.group(1)}", {"A": plain(alias.group(2)), "Y": alias.group(1)}))
            continue
        if not text or text.split()[0] in ("input", "output", "inout", "wire", "assign"):
            if text.startswith("assign"):
                fail(f"assign statements are not traced: {text[:80]}")
            continue
        match = statement.match(text)
        if not match:
            fail(f"unparsed netlist statement: {text[:80]}")
        cell, name, pins = match.groups()
        nets = {pin: plain(net.strip()) if net else None for pin, net in connection.findall(pins)}
        instances.append((cell, plain(name), nets))
    return instances


# the repair rounds on the routed database put up to 17 buffers and delay cells between one flop and the
# next scan input (r22), so the search goes well beyond that
BUFFER_DEPTH = 64


def trace_chains(instances):
    """Length and inversion parity of each chain from scan_in[i] to scan_out[i]."""
    loads = {}
    for cell, name, nets in instances:
        for pin, net in nets.items():
            if net is not None and pin not in ("Y", "QN", "GCLK", "CON", "SN", "H", "L"):
                loads.setdefault(net, []).append((cell, name, pin, nets))

    # the scan inputs and scan outputs that a net reaches through buffers and inverters
    def next_stages(net):
        found = []
        frontier = [(net, 0)]
        for _ in range(BUFFER_DEPTH):
            following = []
            for net, inversions in frontier:
                if re.fullmatch(r"scan_out\[\d+\]", net):
                    found.append((net, None, None, inversions))
                for cell, name, pin, nets in loads.get(net, []):
                    if pin == "SI":
                        found.append((name, cell, nets, inversions))
                    elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV|assign$)", cell) and nets.get("Y"):
                        following.append((nets["Y"], inversions + ("INV" in cell)))
            frontier = following
        return found

    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = 0
        inversions = 0
        seen = set()
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                names = ", ".join(stage[0] for stage in stages[:4])
                fail(f"chain {index} is broken after {flops} flops: net {net} reaches {len(stages)} scan stages ({names})")
            name, cell, nets, inverters = stages[0]
            inversions += inverters
            if cell is None:
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                break
            if name in seen:
                fail(f"chain {index} runs into {name} twice")
            seen.add(name)
            if not cell.startswith("SDFH"):
                fail(f"chain {index}: SI of {name} ({cell}) is not a scan flop")
            flops += 1
            inversions += 1
            net = nets.get("QN")
            if net is None:
                fail(f"chain {index}: {name} drives nothing")
        chains.append((flops, inversions % 2))
    return chains


def write_inputs(args, chains):
    os.makedirs(args.work, exist_ok=True)

    # the kit's models are of the regular flavour, and the other two have the same function
    netlist = os.path.join(args.work, "netlist_rvt.v")
    with open(args.netlist) as source, open(netlist, "w") as copy:
        for line in source:
            copy.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))

    files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    files += [os.path.join(args.cells, "empty.v")]
    if len(files) < 6:
        fail(f"no cell models in {args.cells}")
    files += args.models + [netlist, args.testbench]
    for path in files:
        if not os.path.exists(path):
            fail(f"missing {path}")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # random bits, compared once the first one has passed the whole chain
    generator = random.Random(args.seed)
    cycles = max(length for length, _ in chains) + args.bits
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    vectors = os.path.join(args.work, "vectors.txt")
    with open(vectors, "w") as out:
        for cycle in range(cycles):
            drive = expected = mask = 0
            for index, (length, parity) in enumerate(chains):
                drive |= streams[index][cycle] << index
                if cycle >= length:
                    expected |= (streams[index][cycle - length] ^ parity) << index
                    mask |= 1 << index
            out.write(f"{drive:02x} {expected:02x} {mask:02x}\n")
    return file_list, vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    command = os.environ.get("SCAN_SIM_CMD", "")
    if not command:
        fail("SCAN_SIM_CMD is not set")
    if not os.path.exists(args.netlist):
        fail(f"no netlist {args.netlist}")

    chains = trace_chains(read_netlist(args.netlist))
    for index, (length, parity) in enumerate(chains):
        print(f"chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}")
    file_list, vectors = write_inputs(args, chains)

    command = command.format(files=file_list, vectors=vectors, top="scan_shift_tb")
    log = os.path.join(args.work, "simulation.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not end within {args.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    lines = open(log).read().splitlines()

    # each chain must report, with no mismatch, and the run must end cleanly
    reports = {}
    for line in lines:
        match = re.search(r"chain (\d+): (\d+) bits compared, (\d+) mismatches", line)
        if match:
            reports[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if re.search(r"chain \d+ cycle", line):
            print(line.strip())
    faults = 0
    for index in sorted(reports):
        compared, mismatches = reports[index]
        print(f"chain {index}: {compared} bits compared, {mismatches} mismatches")
        if compared < args.bits or mismatches:
            faults += 1
    if sorted(reports) != list(range(CHAINS)):
        print("\n".join(lines[-10:]))
        fail(f"{len(reports)} of {CHAINS} chains reported")
    if faults:
        fail(f"{faults} chains do not shift")
    if result.returncode != 0:
        print("\n".join(lines[-10:]))
        fail(f"the simulator exited with {result.returncode}")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
