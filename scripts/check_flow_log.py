#!/usr/bin/env python3
"""Flow check after global placement."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .* not found\.|no valid objects specified|\[WARNING STA-\d+\] .*matches no")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]|^Error: ")
SESSION_TIMEOUT_S = 1200

SESSION = r"""
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report what check_setup finds
puts "CHECK_SETUP_BEGIN"
check_setup -verbose
puts "CHECK_SETUP_END"

# Judge each macro's placement
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "MACROS [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  puts "MACRO [$inst getName] [expr {[llength $problems] ? [join $problems {, }] : {legal}}]"
}

# Count supply pins left unconnected
set open 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "SUPPLY_PINS_OPEN $open $example"

# Check each supply net of the grid
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      puts "GRID [$net getName] failed: $message"
    } else {
      puts "GRID [$net getName] connected"
    }
  }
}
puts "SESSION_END"
"""

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def scan_logs(log_dir, stages):
    logs = sorted(path for stage in stages for path in glob.glob(os.path.join(log_dir, f"{stage}_*.log")))
    check("logs found", bool(logs), f"{len(logs)} logs in {log_dir}")
    unmatched = []
    errors = []
    for path in logs:
        with open(path, errors="replace") as log:
            for number, line in enumerate(log, 1):
                where = f"{os.path.basename(path)}:{number}: {line.strip()}"
                if UNMATCHED.search(line):
                    unmatched.append(where)
                elif ERROR.search(line):
                    errors.append(where)
    check("constraints match", not unmatched, f"{len(unmatched)} unmatched" + "".join(f"\n    {line}" for line in unmatched[:10]))
    check("flow errors", not errors, f"{len(errors)} errors" + "".join(f"\n    {line}" for line in errors[:10]))


def run_session(args):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION)
    environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SDC=args.sdc, CHECK_LIBS=" ".join(args.lib),
                       SIGNOFF_MODE="func")
    print(f"Reading {args.odb} with {args.sdc}")
    try:
        result = subprocess.run([args.openroad, "-no_init", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        check("session", False, f"no result within {SESSION_TIMEOUT_S} s")
        return
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if args.keep:
        with open(args.keep, "w") as kept:
            kept.write(output)
    check("session", result.returncode == 0 and "SESSION_END" in output,
          f"openroad exited with {result.returncode}" + ("" if "SESSION_END" in output else ", output incomplete"))
    if "SESSION_END" not in output:
        print(output[-3000:])
        return

    unmatched = [line for line in output.splitlines() if UNMATCHED.search(line)]
    check("constraints match the placed design", not unmatched,
          f"{len(unmatched)} unmatched" + "".join(f"\n    {line}" for line in unmatched[:10]))

    setup = output.split("CHECK_SETUP_BEGIN", 1)[1].split("CHECK_SETUP_END", 1)[0]
    findings = [line for line in setup.splitlines() if line.startswith("Warning:") or "[WARNING" in line]
    check("check_setup", not findings, f"{len(findings)} findings" + "".join(f"\n    {line}" for line in findings[:10]))

    macros = re.search(r"^MACROS (\d+)$", output, re.M)
    placements = re.findall(r"^MACRO (\S+) (.*)$", output, re.M)
    check("macros found", macros is not None and int(macros.group(1)) > 0 and len(placements) == int(macros.group(1)),
          f"{macros.group(1) if macros else 'no'} macros")
    for name, verdict in placements:
        check(f"macro {name}", verdict == "legal", verdict)

    supply = re.search(r"^SUPPLY_PINS_OPEN (\d+)(.*)$", output, re.M)
    check("supply pins", supply is not None and supply.group(1) == "0",
          f"{supply.group(1)} unconnected{supply.group(2)}" if supply else "not counted")
    grids = re.findall(r"^GRID (\S+) (.*)$", output, re.M)
    check("grid nets", len(grids) >= 2, f"{len(grids)} supply nets")
    for net, verdict in grids:
        check(f"grid {net}", verdict == "connected", verdict)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--stages", default="1 2 3", help="log prefixes to read")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--keep", help="file for the session's output")
    args = parser.parse_args()

    print(f"Reading the logs in {args.logs}")
    scan_logs(args.logs, args.stages.split())
    run_session(args)

    print(f"check_flow_log: {len(failures)} failed" + (f" ({', '.join(failures[:8])})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
