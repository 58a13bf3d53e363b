#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = "tests/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 16
CLOCKS = ("clk_pix", "clk_fab")
COLUMNS = ["chain", "position", "clock", "scan_in", "scan_out", "instance"]
SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(", re.M)


def fail(text):
    print(f"check-scan: FAIL {text}", flush=True)
    sys.exit(1)


def read_chains(path):
    """Read the chain list of the scan stitch: one flop a line, in shift order."""
    if not os.path.isfile(path):
        fail(f"missing chain list {path}")
    chains = {}
    header = None
    with open(path, encoding="utf-8") as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: expected the columns {' '.join(COLUMNS)}, found {' '.join(fields)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {line}")
            chain, position, clock, scan_in, scan_out, instance = int(fields[0]), int(fields[1]), *fields[2:]
            if chain >= CHAINS or clock not in CLOCKS:
                fail(f"{path}:{number}: chain {chain} on '{clock}' is not one of the {CHAINS} chains on {' or '.join(CLOCKS)}")
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                fail(f"{path}:{number}: chain {chain} listed with ports {scan_in} and {scan_out}")
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if entry["clock"] != clock:
                fail(f"{path}:{number}: chain {chain} is listed on both {entry['clock']} and {clock}")
            if position != len(entry["flops"]):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            entry["flops"].append(instance)
    if header is None:
        fail(f"{path}: no header line")
    missing = [c for c in range(CHAINS) if c not in chains]
    if missing:
        fail(f"{path}: no flops listed for chain {', '.join(map(str, missing))}")
    return chains


def lfsr_bits(seed, count):
    """Pseudo-random bits from a 16-bit Fibonacci LFSR."""
    state = (seed * 40503 + 1) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits


def stimulus(chain, count):
    """Bits offered to a chain: 0011 repeated, a walking one, a walking zero, then pseudo-random bits."""
    # The lone one and lone zero sit at a place of their own in every chain, so
    # that a length that is off by a period of the pattern, or two chains' outputs
    # swapped, show as mismatches.
    bits = [0, 0, 1, 1] * 8
    bits += [1 if i == chain else 0 for i in range(48)]
    bits += [0 if i == chain else 1 for i in range(48)]
    bits += lfsr_bits(chain + 1, max(0, count - len(bits)))
    return bits[:count]


def write_stimulus(path, streams, chains, cycles):
    with open(path, "w", encoding="utf-8") as text:
        for cycle in range(cycles + 1):
            word = 0
            for chain in chains:
                word |= streams[chain][cycle] << chain
            text.write(f"{word:016b}\n")


def read_trace(path):
    """Return the scan outputs sampled in each domain, indexed by shift count."""
    if not os.path.isfile(path):
        fail(f"the simulation wrote no trace {path}")
    samples = {"P": {}, "F": {}}
    with open(path, encoding="utf-8") as text:
        for number, line in enumerate(text, 1):
            found = re.match(r"^([PF]) (\d+) ([01xzXZ]{16})$", line.strip())
            if not found:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            # The trace prints scan_out[15] first
            samples[found.group(1)][int(found.group(2))] = found.group(3)[::-1].lower()
    return samples


def judge_chain(chain, length, bits, observed, cycles):
    """Compare one scan output with the bits offered, delayed by the chain length."""
    invert = length % 2
    early = [k for k in range(1, min(length, cycles + 1)) if observed.get(k, "x") in "01"]
    late_unknown = []
    wrong = []
    for k in range(length, cycles + 1):
        value = observed.get(k, "x")
        expected = bits[k - length] ^ invert
        if value not in "01":
            late_unknown.append(k)
        elif int(value) != expected:
            wrong.append(k)
    return early, late_unknown, wrong


def observed_length(bits, observed, cycles, limit):
    """Find the delay and polarity under which the output matches the bits offered."""
    for delay in range(1, min(limit, cycles)):
        for invert in (0, 1):
            known = [(k, observed.get(k, "x")) for k in range(delay, cycles + 1)]
            known = [(k, int(v)) for k, v in known if v in "01"]
            if len(known) >= 64 and all(v == bits[k - delay] ^ invert for k, v in known):
                return delay, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", required=True, help="stitched gate netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--cells", required=True, help="cell models written by flow/cell_models.py")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--work", required=True, help="folder for the stimulus, the trace and the log")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the file list and top are added")
    parser.add_argument("--observe", type=int, default=192, help="bits observed at each scan output")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    # Read the chains and hold them against the netlist
    chains = read_chains(args.chains)
    for path in [BENCH, args.netlist, args.cells] + args.macros:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    with open(args.netlist, encoding="utf-8", errors="replace") as text:
        netlist = text.read()
    if not re.search(r"^module dru\s*\(", netlist, re.M):
        fail(f"{args.netlist} holds no module dru")
    scan_flops = {name.lstrip("\\") for _, name in SCAN_CELL.findall(netlist)}
    listed = [flop for entry in chains.values() for flop in entry["flops"]]
    print(f"check-scan: {len(chains)} chains, {len(listed)} flops listed, {len(scan_flops)} scan flops in {args.netlist}", flush=True)
    for chain in sorted(chains):
        print(f"check-scan: chain {chain:2d} on {chains[chain]['clock']}, {len(chains[chain]['flops'])} flops", flush=True)
    twice = len(listed) - len(set(listed))
    absent = sorted(set(listed) - scan_flops)
    unlisted = sorted(scan_flops - set(listed))
    if twice:
        fail(f"{twice} flops listed in more than one place")
    if absent:
        fail(f"{len(absent)} listed flops are no scan flop of the netlist, such as {absent[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")

    # Write the stimulus
    os.makedirs(args.work, exist_ok=True)
    lengths = {c: len(chains[c]["flops"]) for c in chains}
    by_clock = {clock: [c for c in sorted(chains) if chains[c]["clock"] == clock] for clock in CLOCKS}
    cycles = {clock: max([lengths[c] for c in by_clock[clock]] or [0]) + args.observe for clock in CLOCKS}
    streams = {c: stimulus(c, cycles[chains[c]["clock"]] + 1) for c in chains}
    files = {}
    for clock in CLOCKS:
        files[clock] = os.path.join(args.work, f"scan_{clock}.mem")
        write_stimulus(files[clock], streams, by_clock[clock], cycles[clock])
    trace = os.path.join(args.work, "scan_trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    file_list = os.path.join(args.work, "scan_files.f")
    with open(file_list, "w", encoding="utf-8") as text:
        text.write("\n".join(os.path.abspath(p) for p in [BENCH, args.netlist, args.cells] + args.macros) + "\n")
    masks = {clock: sum(1 << c for c in by_clock[clock]) for clock in CLOCKS}

    # Run the simulation
    command = shlex.split(args.simulator) + [
        "--top", TOP, "-f", file_list,
        f"+pix_cycles={cycles['clk_pix']}", f"+fab_cycles={cycles['clk_fab']}",
        f"+pix_mask={masks['clk_pix']:04x}", f"+fab_mask={masks['clk_fab']:04x}",
        f"+pix_stimulus={os.path.abspath(files['clk_pix'])}", f"+fab_stimulus={os.path.abspath(files['clk_fab'])}",
        f"+trace={os.path.abspath(trace)}"]
    log_path = os.path.join(args.work, "scan.log")
    print(f"check-scan: shifting with test_mode and scan_en high, {args.observe} bits observed at each output", flush=True)
    print(f"check-scan: running {' '.join(command[:len(shlex.split(args.simulator)) + 4])} ...", flush=True)
    done = False
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift: "):
                    print(line.rstrip("\n"), flush=True)
                    done = done or line.startswith("scan_shift: done")
            code = process.wait(timeout=args.timeout)
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"simulation took longer than {args.timeout} s")
    if code != 0 or not done:
        fail(f"simulation ended with exit code {code}{'' if done else ' before the last cycle'} (log {log_path})")

    # Judge every chain on its own clock
    samples = read_trace(trace)
    failed = []
    for chain in sorted(chains):
        clock = chains[chain]["clock"]
        domain = "P" if clock == "clk_pix" else "F"
        observed = {k: word[chain] for k, word in samples[domain].items()}
        if len(observed) != cycles[clock]:
            fail(f"trace holds {len(observed)} of {cycles[clock]} {clock} samples")
        length = lengths[chain]
        early, late_unknown, wrong = judge_chain(chain, length, streams[chain], observed, cycles[clock])
        if not early and not late_unknown and not wrong:
            print(f"check-scan: chain {chain:2d} pass, {args.observe} bits out after exactly {length} {clock} cycles", flush=True)
            continue
        failed.append(chain)
        details = []
        if early:
            details.append(f"a known bit at cycle {early[0]}, before the chain is full")
        if late_unknown:
            details.append(f"{len(late_unknown)} unknown bits from cycle {late_unknown[0]}")
        if wrong:
            details.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
        delay, invert = observed_length(streams[chain], observed, cycles[clock], length + args.observe)
        seen = ""
        if delay:
            polarity = "" if invert == delay % 2 else ", with the opposite polarity"
            seen = f"; the output matches a chain of {delay} flops{polarity}"
        print(f"check-scan: chain {chain:2d} FAIL, listed {length} flops on {clock}: {', '.join(details)}{seen}", flush=True)

    if failed:
        fail(f"chains shifting exactly their length: {CHAINS - len(failed)} of {CHAINS} (failed {', '.join(map(str, failed))})")
    print(f"check-scan: PASS chains shifting exactly their length: {CHAINS} of {CHAINS}", flush=True)


if __name__ == "__main__":
    main()
