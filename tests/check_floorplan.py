#!/usr/bin/env python3
"""Floorplan and scan check of a placed sora_btag database."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Dump what the checks read, one record a line
DUMP_TCL = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(CHECK_OUT) w]

proc box_of {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if {$::env(CHECK_ROTATE) eq "1"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      $inst setPlacementStatus FIRM
      break
    }
  }
}

puts $out "DBU [$block getDbUnitsPerMicron]"
puts $out "DIE [box_of [$block getDieArea]]"
puts $out "CORE [box_of [$block getCoreArea]]"
foreach {kind index} [list min [$block getMinRoutingLayer] max [$block getMaxRoutingLayer]] {
  set name none
  if {$index > 0} {
    set name [[$tech findRoutingLayer $index] getName]
  }
  puts $out "ROUTING $kind $name"
}
foreach row [$block getRows] {
  puts $out "ROW [box_of [$row getBBox]]"
}

set cell_area 0
set halos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set margins none
    if {$halo ne "NULL"} {
      set margins [box_of $halo]
    }
    puts $out "MACRO [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box_of [$inst getBBox]] $margins"
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts $out "CELLAREA $cell_area"

# Cells inside a macro's halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getHalo] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend halos [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x0 y0 x1 y1
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr inside
      break
    }
  }
}
puts $out "INHALO $inside"

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "PIN [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [box_of $box]"
    }
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      return none
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return "flop:[$inst getName]"
    }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return "logic:[$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set si none
  if {[$inst findITerm SI] ne "NULL"} {
    set si [source_of [[$inst findITerm SI] getNet]]
  }
  puts $out "FLOP [$inst getName] $master [source_of [[$inst findITerm CLK] getNet]] $si [source_of [[$inst findITerm D] getNet]]"
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $out "SCANOUT [$bterm getName] [source_of [$bterm getNet]]"
  }
}
close $out
"""


def dump(database, rotate=False):
    if not Path(database).exists():
        sys.exit(f"FAIL: no database {database}")
    with tempfile.TemporaryDirectory() as directory:
        script = Path(directory) / "dump.tcl"
        output = Path(directory) / "dump.txt"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, CHECK_DB=str(database), CHECK_OUT=str(output),
                           CHECK_ROTATE="1" if rotate else "0")
        run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment,
                             capture_output=True, text=True)
        if run.returncode != 0 or not output.exists():
            sys.exit(f"FAIL: openroad could not read {database}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return [line.split() for line in output.read_text().splitlines()]


def flow_settings():
    settings = {}
    for line in (ROOT / "flow" / "flow.mk").read_text().splitlines():
        match = re.match(r"export (\w+) *\??= *(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed database (after scan stitching)")
    parser.add_argument("--floorplan", help="floorplan database, default 2_floorplan.odb beside it")
    parser.add_argument("--legalized", action="store_true",
                        help="the database is legalized, so no cell may overlap a halo")
    parser.add_argument("--rotate-macro", action="store_true",
                        help="turn the first macro by 90 degrees before checking (a bad input)")
    arguments = parser.parse_args()
    placed = Path(arguments.database)
    floorplan = Path(arguments.floorplan) if arguments.floorplan else placed.parent / "2_floorplan.odb"
    settings = flow_settings()
    checker = Checker()
    check = checker.check

    print(f"Reading {placed}")
    records = dump(placed, arguments.rotate_macro)
    by_kind = {}
    for record in records:
        by_kind.setdefault(record[0], []).append(record[1:])
    dbu = int(by_kind["DBU"][0][0])
    um = lambda value: int(value) / dbu
    die = [um(v) for v in by_kind["DIE"][0]]
    core = [um(v) for v in by_kind["CORE"][0]]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    row_height = 0.27

    # Outline and utilization
    print("== outline")
    check(abs(core_width / core_height - 2.0) < 0.02,
          f"core {core_width:.2f} x {core_height:.2f} um is 2:1, long side west to east")
    target = float(settings.get("CORE_UTILIZATION", "0"))
    check(abs(target - 0.52) < 1e-9, f"flow sets CORE_UTILIZATION {target}")
    print(f"Reading {floorplan}")
    floorplan_records = dump(floorplan)
    cell_area = sum(float(r[1]) for r in floorplan_records if r[0] == "CELLAREA") / dbu / dbu
    macro_area = sum((int(r[7]) - int(r[5])) * (int(r[8]) - int(r[6]))
                     for r in floorplan_records if r[0] == "MACRO") / dbu / dbu
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    check(abs(utilization - 52) <= 1, f"utilization at floorplan {utilization:.2f}% (52 +-1)")

    # Macros
    print("== macros")
    halo = float(settings.get("MACRO_HALO", "0"))
    macros = []
    for name, master, orient, status, *rest in by_kind.get("MACRO", []):
        box = [um(v) for v in rest[:4]]
        margins = [um(v) for v in rest[4:8]] if len(rest) >= 8 else None
        macros.append(dict(name=name, master=master, orient=orient, status=status, box=box, halo=margins))
    check(len(macros) == 4, f"{len(macros)} macros")
    check(abs(halo - 2.0) < 1e-9, f"flow sets MACRO_HALO {halo}")
    for macro in macros:
        check(macro["status"] == "FIRM", f"{macro['name']} is {macro['status']}")
        check(macro["halo"] is not None and all(abs(m - halo) < 1e-3 for m in macro["halo"]),
              f"{macro['name']} has a {halo} um halo on every side ({macro['halo']})")
        check(core[3] - macro["box"][3] < row_height,
              f"{macro['name']} is flush with the north edge ({core[3] - macro['box'][3]:.3f} um below)")
    buffers = sorted((m for m in macros if m["master"] == "fakeram7_128x64"), key=lambda m: m["box"][0])
    states = sorted((m for m in macros if m["master"] == "fakeregfile_64x64"), key=lambda m: m["box"][0])
    check(len(buffers) == 2 and len(states) == 2, "two track buffers and two state memories")
    if len(buffers) == 2 and len(states) == 2:
        for buffer in buffers:
            check(buffer["orient"] == "MY", f"{buffer['name']} mirrored (MY), pins east: {buffer['orient']}")
            check(buffer["box"][0] - core[0] >= 15.0,
                  f"{buffer['name']} {buffer['box'][0] - core[0]:.2f} um in from the west edge (>= 15)")
            check(buffer["box"][2] < middle_x, f"{buffer['name']} in the west half")
        check(buffers[0]["box"][1] == buffers[1]["box"][1] and buffers[0]["box"][2] <= buffers[1]["box"][0],
              "track buffers side by side")
        west, east = states
        check(west["orient"] == "MY" and east["orient"] == "R0",
              f"state memories face each other: {west['name']} {west['orient']}, {east['name']} {east['orient']}")
        check(west["box"][1] >= middle_y and east["box"][1] >= middle_y, "state memories in the north half")
        centre = (west["box"][0] + east["box"][2]) / 2
        check(abs(centre - middle_x) < core_width / 6,
              f"state memories centred at {centre:.1f} um, core middle {middle_x:.1f} um")
        check(west["box"][0] >= buffers[1]["box"][2], "state memories east of the track buffers")

    # Keep-outs and rows
    print("== keep-outs")
    inside = int(by_kind["INHALO"][0][0])
    if arguments.legalized:
        check(inside == 0, f"{inside} cells inside macro halos")
    else:
        print(f"note  {inside} cells overlap macro halos before legalization, which the rows keep out")
    rows = [[um(v) for v in r] for r in by_kind.get("ROW", [])]
    short = [r for r in rows if r[2] - r[0] < 15.0 - 1e-6]
    check(not short, f"{len(short)} rows shorter than 15 um")
    kept_out = 0
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        for row in rows:
            if row[0] < x1 + halo - 1e-3 and row[2] > x0 - halo + 1e-3 and row[1] < y1 + halo - 1e-3 \
                    and row[3] > y0 - halo + 1e-3:
                kept_out += 1
    check(kept_out == 0, f"{kept_out} rows inside macro halos")

    # Pins
    print("== pins")
    pins = {}
    supply = {}
    for name, kind, layer, *box in by_kind.get("PIN", []):
        box = [um(v) for v in box]
        if kind in ("POWER", "GROUND"):
            supply.setdefault(name, set()).add(layer)
        else:
            pins[name] = (layer, box)

    def side(box):
        if box[0] <= die[0] + 1e-3:
            return "west"
        if box[2] >= die[2] - 1e-3:
            return "east"
        if box[3] >= die[3] - 1e-3:
            return "north"
        if box[1] <= die[1] + 1e-3:
            return "south"
        return "inside"

    def y_of(name):
        box = pins[name][1]
        return (box[1] + box[3]) / 2

    interfaces = [
        ("bus_in", "west", "south", ("M4", "M6")),
        ("bus_out", "east", "south", ("M4", "M6")),
        ("trk_", "west", "north", ("M4", "M6")),
        ("score_", "east", "north", ("M4", "M6")),
        ("core_clk", "north", None, ("M5", "M7")),
        ("ring_", "north", None, ("M5", "M7")),
        ("core_rst_n", "north", None, ("M5", "M7")),
        ("scan_", "north", None, ("M5", "M7")),
    ]
    macro_spans = [(m["box"][0] - halo, m["box"][2] + halo) for m in macros]
    for prefix, edge, half, layers in interfaces:
        names = [n for n in pins if n.startswith(prefix)]
        wrong = [n for n in names if side(pins[n][1]) != edge or pins[n][0] not in layers]
        if half == "south":
            wrong += [n for n in names if y_of(n) > middle_y]
        if half == "north":
            wrong += [n for n in names if y_of(n) < middle_y]
        if edge == "north":
            wrong += [n for n in names
                      if any(x0 < (pins[n][1][0] + pins[n][1][2]) / 2 < x1 for x0, x1 in macro_spans)]
        where = f"{half} half of the {edge} edge" if half else f"{edge} edge, clear of the macros"
        check(names and not wrong, f"{len(names)} {prefix}* pins on the {where} on {'/'.join(layers)}"
              + (f"; wrong: {sorted(set(wrong))[:5]}" if wrong else ""))
    unplaced = [n for n in pins if side(pins[n][1]) in ("inside", "south")]
    check(not unplaced, f"{len(unplaced)} signal pins off the west, east and north edges")
    bus_in = sorted((n for n in pins if n.startswith("bus_in")), key=bit)
    mismatched = [n for n in bus_in if pins.get(n.replace("bus_in", "bus_out"), (None, None))[0] != pins[n][0]
                  or abs(y_of(n) - y_of(n.replace("bus_in", "bus_out"))) > 1e-3]
    check(len(bus_in) == 512 and not mismatched, f"bus_out bit i at the height and layer of bus_in bit i "
          f"({len(mismatched)} mismatched)")
    heights = [y_of(n) for n in bus_in]
    check(heights == sorted(heights), "bus bits in order along the edge")

    # Layers
    print("== layers")
    signal = settings.get("FLOW_SIGNAL_LAYERS", "")
    low, _, high = signal.partition("-")
    check(high == "M7" and low in ("M1", "M2"), f"flow routes signals on {signal}")
    routing = {kind: name for kind, name in by_kind.get("ROUTING", [])}
    check(routing.get("max") in ("M7", "none"), f"database top routing layer {routing.get('max')}")
    for net in ("VDD", "VSS"):
        check(supply.get(net) == {"M9"}, f"{net} pins on {sorted(supply.get(net, []))}")

    # Scan chains
    print("== scan")
    flops = {}
    for name, master, clock, si, data in by_kind.get("FLOP", []):
        flops[name] = dict(master=master, clock=clock.split(":", 1)[-1], si=si, data=data)
    plain = [n for n, f in flops.items() if not f["master"].startswith("SDF")]
    check(not plain, f"{len(flops)} flops, {len(plain)} without scan")

    # Spare flops stay off the chains, with SI tied
    prefix = settings.get("SPARE_PREFIX", "spare_")
    spares = {n: f for n, f in flops.items() if n.startswith(prefix)}
    stitched = [n for n, f in spares.items() if not f["si"].startswith("logic:")]
    check(not stitched, f"{len(spares)} spare flops off the chains ({len(stitched)} with SI not tied)")
    flops = {n: f for n, f in flops.items() if n not in spares}
    following = {}
    for name, flop in flops.items():
        following.setdefault(flop["si"], []).append(name)
    first_stages = {n for n, f in flops.items()
                    if f["data"] in ("port:core_rst_n", "port:ring_rst_n")
                    or (f["data"].startswith("flop:") and f["data"][5:] in flops
                        and flops[f["data"][5:]]["clock"] != f["clock"])}
    ends = {name: source for name, source in by_kind.get("SCANOUT", [])}
    chained = set()
    lengths = {}
    core_chains = int(settings.get("SCAN_CORE_CHAINS", "0"))
    ring_chains = int(settings.get("SCAN_RING_CHAINS", "0"))
    for index in range(core_chains + ring_chains):
        chain = []
        current = f"port:scan_in[{index}]"
        while len(following.get(current, [])) == 1 and len(chain) <= len(flops):
            name = following[current][0]
            chain.append(name)
            current = f"flop:{name}"
        clocks = {flops[n]["clock"] for n in chain}
        expected = "core_clk" if index < core_chains else "ring_clk"
        check(chain and ends.get(f"scan_out[{index}]") == current,
              f"chain {index}: scan_in[{index}] through {len(chain)} flops to scan_out[{index}]")
        check(clocks == {expected}, f"chain {index} on {sorted(clocks)}")
        check(chain and chain[-1] not in first_stages, f"chain {index} ends on {chain[-1] if chain else None}, "
              "no synchronizer first stage")
        chained.update(chain)
        lengths.setdefault(expected, []).append(len(chain))
    check(core_chains == 5 and ring_chains == 3, f"flow sets {core_chains} core and {ring_chains} ring chains")
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} flops on a chain")
    for clock, counts in lengths.items():
        check(max(counts) - min(counts) <= 1, f"{clock} chains of {counts} flops, balanced to one")

    print(f"{checker.failures} failed" if checker.failures else "floorplan and scan checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
