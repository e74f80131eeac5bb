#!/usr/bin/env python3
"""Port timing of the hand-off Liberty models against the final database."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "tests" / "views"
CORNER_TAGS = {"slow": ("ss", "SS"), "fast": ("ff", "FF")}
SESSION_TIMEOUT = 1800


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, env, log, what):
    print(f"Running {what} ...", flush=True)
    start = time.time()
    try:
        result = subprocess.run([str(part) for part in command], env=env, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {SESSION_TIMEOUT} s")
    output = result.stdout + result.stderr
    Path(log).write_text(output)
    print(f"  took {time.time() - start:.0f} s, log {log}", flush=True)
    if result.returncode != 0:
        print(output[-3000:])
        fail(f"{what} exited with {result.returncode}")
    errors = [line for line in output.splitlines() if line.startswith("[ERROR")]
    if errors:
        fail(f"{what}: {errors[0]}")


def group_of(port):
    return port.split("[")[0]


def slack(text):
    return math.inf if text == "INF" else float(text)


def read_ports(path):
    """Parse the PORT, REFERENCE and LEFPIN lines; every line must parse, and every label must list
    as many ports as DONE gives."""
    ports = {}
    references = {}
    lef_pins = set()
    done = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "PORT":
            ports.setdefault(fields[1], {})[fields[2]] = (fields[3], slack(fields[4]), slack(fields[5]))
        elif len(fields) == 5 and fields[0] == "REFERENCE":
            references.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
        elif len(fields) == 2 and fields[0] == "LEFPIN":
            lef_pins.add(fields[1])
        elif len(fields) == 2 and fields[0] == "DONE":
            done = int(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if done is None or not ports or any(len(listed) != done for listed in ports.values()):
        fail(f"{path} is incomplete (DONE {done})")
    return ports, references, lef_pins


def commands_of(sdc_text):
    """Join continued lines into one command each, leaving out comments."""
    commands = []
    current = ""
    for line in sdc_text.splitlines():
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
        else:
            commands.append(current + line)
            current = ""
    if current:
        fail("the block's constraints end inside a command")
    return commands


def wrapper_constraints(block_sdc, references):
    """The block's clocks, port budgets, drivers, loads and port exceptions for the wrapper. A budget
    counted from a reference pin inside the block gets that pin's clock arrival added, because the
    wrapper's clock reaches the model's pin at time 0. Derates are left out: write_timing_model drops
    them, so the model is held to the database's slack without derates, and the sign-off slack is
    shown beside it."""
    kept = ["set_units -time ps -capacitance fF"]
    budgets = set()
    clocks = set()
    left_out = 0
    budget = re.compile(r"^(set_\w+_delay) ([-0-9.]+) (.*?)-reference_pin \[get_pins \{([^}]+)\}\] "
                        r"(\[get_ports \{([^}]+)\}\])$")
    for command in commands_of(Path(block_sdc).read_text()):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name in ("set_input_delay", "set_output_delay"):
            match = budget.match(command)
            if not match:
                if "-reference_pin" in command:
                    fail(f"unparsed port budget: {command}")
                kept.append(command)
                budgets.update(re.findall(r"get_ports \{([^}]+)\}", command))
                continue
            kind, value, options, reference, ports, port = match.groups()
            if reference not in references:
                fail(f"no clock arrival for the reference pin {reference}")
            late, early = references[reference]
            arrival = late if "-max" in options.split() else early
            sign = 1 if kind == "set_input_delay" else -1
            kept.append(f"{kind} {float(value) + sign * arrival:.4f} {options}{ports}")
            budgets.add(port)
        elif name in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                      "set_driving_cell", "set_case_analysis"):
            kept.append(command)
            if name == "create_clock":
                clocks.update(re.findall(r"get_ports \{([^}]+)\}", command))
        elif name == "set_timing_derate":
            left_out += 1
        elif name in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            if re.search(r"get_(pins|cells|nets)", command):
                left_out += 1
            else:
                kept.append(command)
        else:
            fail(f"no rule for this command of the block's constraints: {command[:120]}")
    return "\n".join(kept) + "\n", budgets, clocks, left_out


def liberty_groups(text):
    """Top-level groups (kind, name, start, end) in a stretch of Liberty text."""
    groups = []
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return groups
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail(f"unbalanced braces after {match.group(0)}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        groups.append((match.group(1), match.group(2).strip('"'), match.start(), index))
        position = index


def pin_span(text, port):
    """Where the pin group of one port starts and ends, at the cell's level or inside its bus."""
    offset = text.index("cell (")
    cell_start = offset + text[offset:].index("{") + 1
    for kind, name, start, end in liberty_groups(text[cell_start:]):
        if kind == "pin" and name == port:
            return cell_start + start, cell_start + end
        if kind == "bus":
            inner = cell_start + start + text[cell_start + start:].index("{") + 1
            for member_kind, member, member_start, member_end in liberty_groups(text[inner:cell_start + end - 1]):
                if member_kind == "pin" and member == port:
                    return inner + member_start, inner + member_end
    fail(f"no pin {port} in the model")


def damage(text, scale_arc, drop_port):
    """A damaged copy of a model: one output's clock-to-output delays scaled, or one pin removed."""
    if scale_arc:
        port, factor = scale_arc.split(":")
        start, end = pin_span(text, port)
        table = re.compile(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\([^)]*\);\s*values\(\")([^\"]*)")
        scaled, count = table.subn(lambda match: match.group(1) + ",".join(
            f"{float(value) * float(factor):.5f}" for value in match.group(2).split(",")), text[start:end])
        if count == 0:
            fail(f"no delay table on pin {port} to scale")
        text = text[:start] + scaled + text[end:]
        print(f"Damaged the model: {count} delay tables of {port} scaled by {factor}", flush=True)
    if drop_port:
        start, end = pin_span(text, drop_port)
        text = text[:start] + text[end:]
        print(f"Damaged the model: pin {drop_port} removed", flush=True)
    return text


def wrapper_netlist(liberty_text):
    """A top that instantiates the model as one cell, with a port for each of its pins."""
    ranges = {}
    directions = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', liberty_text):
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        directions[base] = "output" if direction == "output" else "input"
        if index is not None:
            low, high = ranges.get(base, (index, index))
            ranges[base] = (min(low, index), max(high, index))
    if not directions:
        fail("the model has no pins")
    lines = [f"module sora_btag_wrapper ({', '.join(directions)});"]
    for base, direction in directions.items():
        width = f" [{ranges[base][1]}:{ranges[base][0]}]" if base in ranges else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in directions)
    lines.append(f"  sora_btag u_block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_liberties(corner_tag):
    platform = Path(os.environ["PLATFORM_DIR"])
    files = []
    for vt in os.environ["FLOW_VT"].split():
        files += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_{vt}_{corner_tag}_nldm_*.lib*"))
    if not files:
        fail(f"no {corner_tag} buffer Liberty for the port drivers under {platform}")
    return " ".join(str(path) for path in files)


def shown(value):
    return "-" if math.isinf(value) else f"{value:.1f}"


def worst(ports, index):
    return min((values[index] for values in ports.values()), default=math.inf)


def compare(signoff, nominal, model, budgets, clocks, threshold):
    """Rows of the table, one for each port group, and the number of groups that fail."""
    groups = sorted({group_of(port) for port in nominal} | {group_of(port) for port in model})
    rows = []
    failures = 0
    for group in groups:
        signed = {port: values for port, values in signoff.items() if group_of(port) == group}
        block = {port: values for port, values in nominal.items() if group_of(port) == group}
        lib = {port: values for port, values in model.items() if group_of(port) == group}
        kind = "clock" if set(block) & clocks else "budget" if set(block) & budgets else "none"
        notes = []
        if not block or not lib:
            notes.append(f"missing from the {'model' if block else 'database'}")
        elif set(block) != set(lib):
            notes.append(f"{len(set(block) ^ set(lib))} ports on one side only")
        cells = []
        for index, check in ((1, "setup"), (2, "hold")):
            difference = ""
            if kind == "budget" and block and lib:
                one_sided = [port for port in block if port in lib
                             and math.isinf(block[port][index]) != math.isinf(lib[port][index])]
                if one_sided:
                    notes.append(f"{check} timed on one side only at {len(one_sided)} ports ({one_sided[0]})")
                elif not math.isinf(worst(block, index)):
                    delta = worst(lib, index) - worst(block, index)
                    difference = f"{delta:+.1f}"
                    if abs(delta) > threshold:
                        notes.append(f"{check} differs by {delta:+.1f} ps")
            cells += [shown(worst(signed, index)), shown(worst(block, index)), shown(worst(lib, index)), difference]
        verdict = "FAIL" if notes else "PASS"
        failures += verdict == "FAIL"
        rows.append([group, kind, f"{len(block)}/{len(lib)}"] + cells + [verdict, "; ".join(notes)])
    return rows, failures


def print_table(corner, rows):
    header = [["", "", "", "setup", "", "", "", "hold", "", "", "", "", ""],
              ["group", "budget", "ports", "sign-off", "db", "model", "diff", "sign-off", "db", "model", "diff",
               "", ""]]
    widths = [max(len(row[column]) for row in rows + header) for column in range(len(header[1]) - 1)]
    print(f"\nPort slack at {corner} (ps). sign-off: final database with 5% derates; db: the same without "
          f"derates; model: the Liberty in a wrapper; diff: model - db", flush=True)
    for row in header + rows:
        print("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))) + "  " + row[-1], flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "sora_btag"), help="layout build folder")
    parser.add_argument("--views", help="folder of the LEF and the models (default: BUILD/views)")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "sora_btag_func.sdc"))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "views"))
    # A Liberty arc holds one clock-to-output delay, the late one, so an output's hold reads up to
    # 10 ps better in the model than in the database (R25 at SS). A driving cell left in the model
    # moves groups by 15 to 38 ps.
    parser.add_argument("--threshold", type=float, default=15.0, help="largest difference in a group (ps)")
    parser.add_argument("--scale-arc", help="damage: PORT:FACTOR scales that output's clock-to-output delays")
    parser.add_argument("--drop-port", help="damage: remove this pin from the model")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    views = Path(args.views).resolve() if args.views else build / "views"
    work = Path(args.work).resolve()
    for variable in ("FLOW_SCRIPTS", "PLATFORM_DIR", "FLOW_VT", "FLOW_MACROS"):
        if variable not in os.environ:
            fail(f"{variable} is not set; run this through make check-views")
    if shutil.which("openroad") is None:
        fail("openroad is not on the PATH")
    lef = views / "sora_btag.lef"
    for path in (build / "6_final.odb", build / "6_final.spef", Path(args.sdc), lef):
        if not path.is_file():
            fail(f"missing {path}")
    tech_lefs = sorted((Path(os.environ["PLATFORM_DIR"]) / "lef").glob("asap7_tech_1x_*.lef"))
    if len(tech_lefs) != 1:
        fail(f"expected one technology LEF, found {len(tech_lefs)}")

    failures = 0
    for corner in args.corners:
        tag, corner_tag = CORNER_TAGS[corner]
        liberty = views / f"sora_btag_{tag}.lib"
        if not liberty.is_file():
            fail(f"missing {liberty}")
        folder = work / corner
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        print(f"== {corner}: {liberty} and {lef}", flush=True)

        model_text = liberty.read_text()
        if args.scale_arc or args.drop_port:
            model_text = damage(model_text, args.scale_arc, args.drop_port)
            liberty = folder / liberty.name
            liberty.write_text(model_text)

        env = dict(os.environ, FLOW_CORNERS=corner, BUILD_DIR=str(folder), VIEWS_OUT=str(folder),
                   VIEWS_DB=str(build / "6_final.odb"), VIEWS_SPEF=str(build / "6_final.spef"),
                   VIEWS_SDC=str(Path(args.sdc).resolve()))
        run(["openroad", "-threads", "2", "-exit", "-no_init", SCRIPTS / "block_ports.tcl"], env,
            folder / "block.log", f"openroad on {build / '6_final.odb'} at {corner}")
        block_ports, references, _ = read_ports(folder / "block_ports.txt")

        sdc, budgets, clocks, left_out = wrapper_constraints(folder / "block.sdc", references["nominal"])
        (folder / "wrapper.sdc").write_text(sdc)
        (folder / "wrapper.v").write_text(wrapper_netlist(model_text))
        print(f"  wrapper budgets on {len(budgets)} ports from {len(references['nominal'])} reference pins; "
              f"{left_out} derates and constraints on inner objects left out", flush=True)

        env.update(VIEWS_LIBERTY=str(liberty), VIEWS_CELL_LIBERTY=cell_liberties(corner_tag),
                   VIEWS_TECH_LEF=str(tech_lefs[0]), VIEWS_LEF=str(lef),
                   VIEWS_WRAPPER=str(folder / "wrapper.v"), VIEWS_WRAPPER_SDC=str(folder / "wrapper.sdc"))
        run(["openroad", "-threads", "2", "-exit", "-no_init", SCRIPTS / "model_ports.tcl"], env,
            folder / "model.log", f"openroad on {liberty.name} in a wrapper")
        model_ports, _, lef_pins = read_ports(folder / "model_ports.txt")

        liberty_pins = set(re.findall(r'pin\("([^"]+)"\)', model_text))
        if lef_pins != liberty_pins:
            failures += 1
            print(f"FAIL: pins in only one of the LEF and the model: {len(lef_pins ^ liberty_pins)}, "
                  f"among them {sorted(lef_pins ^ liberty_pins)[0]}", flush=True)
        else:
            print(f"  the LEF and the model have the same {len(lef_pins)} pins", flush=True)

        rows, corner_failures = compare(block_ports["signoff"], block_ports["nominal"], model_ports["model"],
                                        budgets, clocks, args.threshold)
        print_table(corner, rows)
        failures += corner_failures

    if failures:
        fail(f"{failures} port groups or pin lists differ (threshold {args.threshold:g} ps)")
    print(f"PASS: every port group within {args.threshold:g} ps at {' and '.join(args.corners)}", flush=True)


if __name__ == "__main__":
    main()
