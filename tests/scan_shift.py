#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched sora_btag database."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCAN_DIR = ROOT / "tests" / "scan"
MACRO_MODELS = [ROOT / "tb" / "macros" / "fakeram7_128x64.sv", ROOT / "tb" / "macros" / "fakeregfile_64x64.sv"]
CHAINS = 8
MAX_CYCLES = 16384

# Chip and write enables of each macro, and the macros that the design holds
MEMORY_ENABLES = {"fakeram7_128x64": ["ce_in", "we_in"], "fakeregfile_64x64": ["ren_in", "wen_in"]}
MEMORY_COUNTS = {"fakeram7_128x64": 2, "fakeregfile_64x64": 2}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, what):
    print(f"Running {what}: {' '.join(str(part) for part in command[:3])} ...", flush=True)
    start = time.time()
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    print(f"  {what} took {time.time() - start:.1f} s, log {log}", flush=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{what} exited with {result.returncode}")
    return result.stdout + result.stderr


def read_links(path):
    """Parse the chain links and macros that chains.tcl wrote; every line must parse."""
    links = {}
    ends = {}
    plain = []
    macros = []
    spares = {}
    done = None
    pattern = re.compile(r"^(LINK|END) (\S+) (port|flop|logic|none) (\S+) (\d+)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = pattern.match(line)
        if match:
            kind, name, source_kind, source, inversions = match.groups()
            target = links if kind == "LINK" else ends
            target[name] = (source_kind, source, int(inversions))
        elif re.match(r"^SPARE \S+ (port|flop|logic|none) \S+ \d+$", line):
            fields = line.split()
            spares[fields[1]] = (fields[2], fields[3])
        elif re.match(r"^PLAIN \S+ \S+$", line):
            plain.append(line.split()[1])
        elif re.match(r"^MACRO \S+ \S+$", line):
            macros.append(tuple(line.split()[1:]))
        elif re.match(r"^DONE \d+$", line):
            done = int(line.split()[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if done is None or done != len(links):
        fail(f"{path} is incomplete ({len(links)} links, DONE {done})")
    return links, ends, plain, macros, spares


def trace_chains(links, ends):
    """Walk each chain from scan_in[i], SI by SI, to scan_out[i]."""
    followers = {}
    for flop, (source_kind, source, inversions) in links.items():
        followers.setdefault((source_kind, source), []).append((flop, inversions))
    for flop, (source_kind, source, _) in links.items():
        if source_kind == "none":
            fail(f"SI of {flop} is not connected to a chain")
        if source_kind == "logic":
            fail(f"SI of {flop} is driven by logic ({source}), not by a chain")

    chains = []
    chained = set()
    for index in range(CHAINS):
        current = ("port", f"scan_in[{index}]")
        flops = []
        inversions = 0
        while True:
            following = followers.get(current, [])
            if len(following) > 1:
                fail(f"chain {index} forks after {current[1]} into {len(following)} flops")
            if not following:
                break
            flop, hop = following[0]
            if flop in chained:
                fail(f"chain {index} meets {flop} a second time")
            flops.append(flop)
            chained.add(flop)
            inversions += hop
            current = ("flop", flop)
        end = ends.get(f"scan_out[{index}]")
        if not flops:
            fail(f"scan_in[{index}] drives no scan flop")
        if end is None or end[:2] != current:
            fail(f"chain {index} ends on {current[1]}, but scan_out[{index}] is driven by {end}")
        inversions += end[2]
        chains.append(dict(index=index, flops=flops, length=len(flops), parity=inversions % 2,
                           inversions=inversions))
    missed = set(links) - chained
    if missed:
        fail(f"{len(missed)} scan flops are on no chain, for example {sorted(missed)[0]}")
    extra = sorted(set(ends) - {f"scan_out[{i}]" for i in range(CHAINS)})
    if extra:
        fail(f"unexpected scan outputs {extra}")
    return chains


def verilog_name(name):
    plain_name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain_name):
        return plain_name
    return "\\" + plain_name + " "


def memory_pins(macros):
    """The enable pins of every macro, in a fixed order."""
    counts = {}
    for name, master in macros:
        if master not in MEMORY_ENABLES:
            fail(f"macro {name} is a {master}, whose enables this check does not know")
        counts[master] = counts.get(master, 0) + 1
    if counts != MEMORY_COUNTS:
        fail(f"the database holds macros {counts}, expected {MEMORY_COUNTS}")
    return [(name, master, pin) for name, master in sorted(macros) for pin in MEMORY_ENABLES[master]]


def write_enable_monitor(path, pins):
    """Write the module that gathers the memory enables for the testbench."""
    lines = ["// Generated by tests/scan_shift.py from the database's macros; do not edit\n",
             "module scan_memory_enables;\n",
             f"  wire [{len(pins) - 1}:0] enables;\n"]
    for bit, (name, _, pin) in enumerate(pins):
        lines.append(f"  assign enables[{bit}] = scan_shift_tb.dut.{verilog_name(name)}.{pin};\n")
    lines.append("endmodule\n")
    Path(path).write_text("".join(lines))


def tie_memory_enable(netlist, pins):
    """Tie the first enable pin of the first macro high in the netlist (a bad input)."""
    name, master, pin = pins[0]
    text = netlist.read_text()
    match = re.search(r"\s" + re.escape(master) + r"\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(", text)
    if match is None:
        fail(f"cannot find {name} in {netlist}")
    start = match.start()
    end = text.index(";", start)
    instance, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b1)", text[start:end])
    if count != 1:
        fail(f"cannot find the {pin} pin of {name} in {netlist}")
    netlist.write_text(text[:start] + instance + text[end:])
    print(f"Bad input: {pin} of {name} ({master}) tied high in the netlist", flush=True)


def cut_chain(netlist, chain):
    """Tie the SI of the middle flop of a chain low in the netlist (a bad input)."""
    victim = chain["flops"][chain["length"] // 2]
    plain_name = victim.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain_name):
        pattern = re.escape(plain_name) + r"\s*\("
    else:
        pattern = re.escape("\\" + plain_name) + r"\s+\("
    text = netlist.read_text()
    match = re.search(r"\s" + pattern, text)
    if match is None:
        fail(f"cannot find {victim} in {netlist}")
    start = match.start()
    end = text.index(";", start)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"cannot find the SI pin of {victim} in {netlist}")
    netlist.write_text(text[:start] + instance + text[end:])
    print(f"Bad input: SI of {victim} (flop {chain['length'] // 2 + 1} of chain {chain['index']}) tied low "
          "in the netlist", flush=True)


def simulate(command, cycles, enable_count, timeout, log):
    """Run vvp, report progress and return scan_out and the memory enables by cycle; every line must parse."""
    print(f"Simulating {cycles} shift cycles at 10 ns", flush=True)
    start = time.time()
    outputs = {}
    enables = {}
    memory_errors = []
    done = False
    lines = []
    process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    try:
        for line in process.stdout:
            lines.append(line)
            line = line.rstrip("\n")
            match = re.match(r"^SHIFT (\d+) ([01xz]{8}) ([01xz]{%d})$" % enable_count, line)
            if match:
                cycle = int(match.group(1))
                outputs[cycle] = match.group(2)[::-1]
                enables[cycle] = match.group(3)[::-1]
                if cycle % 250 == 0:
                    print(f"  cycle {cycle} of {cycles}, {time.time() - start:.0f} s", flush=True)
            elif line == f"SHIFT DONE {cycles}":
                done = True
            elif re.match(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$", line):
                pass
            elif re.match(r"^ERROR: \S+/tb/macros/\w+\.sv:\d+: (fakeram7_128x64|fakeregfile_64x64) \S+: ", line):
                memory_errors.append(line)
            elif re.match(r"^\s+Time: \d+\s+Scope: \S+$", line) and lines[-2].startswith("ERROR: "):
                pass
            else:
                process.kill()
                fail(f"unparsed simulator line: {line}")
            if time.time() - start > timeout:
                process.kill()
                fail(f"simulation ran past {timeout} s")
        process.wait(timeout=60)
    finally:
        Path(log).write_text("".join(lines))
    if process.returncode != 0 or not done or len(outputs) != cycles:
        fail(f"simulation ended early (exit {process.returncode}, {len(outputs)} of {cycles} cycles), log {log}")
    print(f"  simulation took {time.time() - start:.0f} s", flush=True)

    # The enables themselves are judged below. The models' own messages on unknown or colliding
    # accesses do not touch the chains and are only counted.
    if memory_errors:
        print(f"note: the memory models flagged {len(memory_errors)} accesses in shift mode, "
              f"first: {memory_errors[0]}", flush=True)
    return [outputs[cycle] for cycle in range(cycles)], [enables[cycle] for cycle in range(cycles)]


def measured_delay(sent, received, parity):
    """The one delay, if any, at which the received bits repeat the sent ones with the expected inversion."""
    cycles = len(sent)
    for delay in range(1, cycles - 32):
        if all(received[c] == str(sent[c - delay] ^ parity) for c in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="stitched database (3_place.odb or later)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"),
                        help="folder for the netlist, models, patterns and logs")
    parser.add_argument("--extra", type=int, default=100, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--cut-chain", type=int, metavar="CHAIN",
                        help="tie the SI of one flop of this chain low in the netlist (a bad input)")
    parser.add_argument("--tie-memory-enable", action="store_true",
                        help="tie one memory enable pin high in the netlist (a bad input)")
    arguments = parser.parse_args()

    # Check the tools and inputs
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    database = Path(arguments.database).resolve()
    if not database.is_file():
        fail(f"no database {database}")
    for model in MACRO_MODELS + [SCAN_DIR / "chains.tcl", SCAN_DIR / "scan_shift_tb.v"]:
        if not model.is_file():
            fail(f"missing {model}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "sora_btag_scan.v"
    links_file = work / "chains.txt"
    for stale in (netlist, links_file):
        stale.unlink(missing_ok=True)

    # Write the netlist and the chain links from the database
    print(f"Reading {database}", flush=True)
    command = ["openroad", "-no_init", "-exit", "-threads", "2", SCAN_DIR / "chains.tcl"]
    environment = dict(SCAN_DB=str(database), SCAN_NETLIST=str(netlist), SCAN_CHAINS=str(links_file))
    print("Running openroad: write_verilog and chain trace ...", flush=True)
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=600,
                                env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        fail("openroad ran past 600 s")
    (work / "openroad.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file() or not links_file.is_file():
        print((result.stdout + result.stderr)[-3000:])
        fail(f"openroad could not write the netlist and chains from {database}")

    # Trace the chains
    links, ends, plain, macros, spares = read_links(links_file)
    stitched = sorted(name for name, (kind, _) in spares.items() if kind in ("port", "flop"))
    if stitched:
        fail(f"{len(stitched)} spare flops are stitched into a chain, for example {stitched[0]}")
    print(f"Spare scan flops off the chains, SI tied: {len(spares)}", flush=True)
    pins = memory_pins(macros)
    if plain:
        fail(f"{len(plain)} flops without scan, for example {plain[0]}")
    chains = trace_chains(links, ends)
    print(f"Traced {len(chains)} chains over {len(links)} scan flops", flush=True)
    for chain in chains:
        print(f"  chain {chain['index']}: {chain['length']} flops, {chain['inversions']} inversions "
              f"(parity {chain['parity']}), {chain['flops'][0]} ... {chain['flops'][-1]}", flush=True)
    if arguments.cut_chain is not None:
        if not 0 <= arguments.cut_chain < CHAINS:
            fail(f"no chain {arguments.cut_chain}")
        cut_chain(netlist, chains[arguments.cut_chain])
    print(f"Watching {len(pins)} enable pins of {len(macros)} macros", flush=True)
    monitor = work / "memory_enables.v"
    write_enable_monitor(monitor, pins)
    if arguments.tie_memory_enable:
        tie_memory_enable(netlist, pins)

    # Send a distinct random sequence into each chain, longer than the longest chain
    cycles = max(chain["length"] for chain in chains) + arguments.extra
    if cycles > MAX_CYCLES:
        fail(f"{cycles} shift cycles exceed the testbench's {MAX_CYCLES}")
    sent = []
    for index in range(CHAINS):
        generator = random.Random(arguments.seed * 1000 + index)
        sent.append([generator.getrandbits(1) for _ in range(cycles)])
    if len({tuple(bits) for bits in sent}) != CHAINS:
        fail("the patterns are not distinct")
    patterns = work / "patterns.txt"
    patterns.write_text("".join("".join(str(sent[i][c]) for i in reversed(range(CHAINS))) + "\n"
                                for c in range(cycles)))

    # Compile the netlist with the kit's models and the memory models
    library = cell_models.build_library(work / "asap7_cells.v")
    print(f"Cell models: {library}", flush=True)
    output = run(["iverilog", "-g2012", "-o", work / "scan_shift.vvp", "-s", "scan_shift_tb",
                  "-s", "scan_memory_enables", SCAN_DIR / "scan_shift_tb.v", monitor, netlist, library,
                  *MACRO_MODELS],
                 work / "compile.log", 600, "iverilog")
    unexpected = cell_models.unexpected_compile_lines(output)
    if unexpected:
        fail(f"iverilog: {unexpected[0]} ({len(unexpected)} unexpected lines in {work / 'compile.log'})")

    # Shift
    received, enables = simulate(["vvp", "-n", work / "scan_shift.vvp", f"+patterns={patterns}",
                                  f"+cycles={cycles}"], cycles, len(pins), arguments.timeout,
                                 work / "simulation.log")

    # Compare each chain with its own pattern after exactly its length
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'compared':>8} {'wrong':>6} {'unknown':>7} "
          f"{'measured':>8}  result")
    failures = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        bits = [received[c][index] for c in range(cycles)]
        compared = range(length, cycles)
        unknown = sum(1 for c in compared if bits[c] not in "01")
        wrong = sum(1 for c in compared if bits[c] in "01" and int(bits[c]) != sent[index][c - length] ^ chain["parity"])
        delay = measured_delay(sent[index], bits, chain["parity"])
        passed = len(compared) > 0 and wrong == 0 and unknown == 0 and delay == length
        failures += 0 if passed else 1
        print(f"{index:>5} {length:>6} {'yes' if chain['parity'] else 'no':>7} {len(compared):>8} {wrong:>6} "
              f"{unknown:>7} {delay if delay is not None else '-':>8}  {'PASS' if passed else 'FAIL'}", flush=True)

    # Count the shift cycles in which each enable pin is high or unknown
    print(f"Memory enables over {cycles} shift cycles")
    print(f"{'macro':<18} {'instance':<24} {'pin':<7} {'high':>6} {'unknown':>7}  result")
    groups = {}
    for bit, (name, master, pin) in enumerate(pins):
        high = {c for c in range(cycles) if enables[c][bit] == "1"}
        unknown = {c for c in range(cycles) if enables[c][bit] in "xz"}
        group = groups.setdefault((master, pin), [set(), set()])
        group[0] |= high
        group[1] |= unknown
        print(f"{master:<18} {name:<24} {pin:<7} {len(high):>6} {len(unknown):>7}  "
              f"{'FAIL' if high or unknown else 'PASS'}", flush=True)
    enable_failures = [f"{master} {pin} high in {len(high)} cycles, unknown in {len(unknown)}"
                       for (master, pin), (high, unknown) in groups.items() if high or unknown]

    if enable_failures:
        print(f"FAIL: memory enables not held low in shift: {'; '.join(enable_failures)}", flush=True)
    if failures:
        fail(f"{failures} of {CHAINS} chains did not shift their pattern")
    if enable_failures:
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {len(links)} flops, {cycles} cycles, "
          f"{len(pins)} memory enables low throughout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
