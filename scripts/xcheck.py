#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown once the resets have settled."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Failure, cell_models, run, say, sram_models  # noqa: E402


def convert_rtl(sources, top, pdk, out_dir):
    """Elaborate the SystemVerilog with Yosys and write it as plain Verilog, which Icarus reads."""
    libraries = [Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 *sorted((Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))]
    netlist = out_dir / f"{top}_rtl.v"
    script = out_dir / "convert.ys"

    # Keep no initial values, so that every register without reset starts unknown
    script.write_text("\n".join(
        [f"read_liberty -lib {library}" for library in libraries] +
        [f"read_slang --top {top} " + " ".join(str(source) for source in sources),
         "setattr -unset init",
         "proc",
         "bwmuxmap",
         "bmuxmap",
         "demuxmap",
         "opt_clean",
         f"write_verilog -noattr {netlist}"]) + "\n")
    if netlist.exists():
        netlist.unlink()
    run(["yosys", "-q", "-l", out_dir / "convert.log", "-s", script], out_dir / "convert.out", 600)
    if not netlist.is_file():
        raise Failure(f"yosys wrote no {netlist}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name used in the figures")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl", nargs="+", default=[], help="SystemVerilog sources, package first")
    parser.add_argument("--top", help="top module of the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlists instead of RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    level = args.level
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ["compile.log", "simulate.log", "xcheck.vvp"]:
        (out_dir / stale).unlink(missing_ok=True)
    failed = []
    samples = unknown = None
    checked = []
    try:
        inputs = [args.bench] + args.rtl + args.netlist
        for path in inputs:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        if bool(args.rtl) == bool(args.netlist) or (args.rtl and not args.top):
            raise Failure("give either --rtl with --top, or --netlist")

        design = [convert_rtl(args.rtl, args.top, args.pdk, out_dir)] if args.rtl else args.netlist
        models = cell_models(args.pdk, out_dir, "0.1")
        srams = sram_models(args.pdk, design)
        binary = out_dir / "xcheck.vvp"
        run(["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb", *models, *srams, *design, args.bench],
            out_dir / "compile.log", 600, quiet=re.compile(r".*sorry: (ifnone with an edge-sensitive path|constant "
                                                            r"selects in always_\* processes)"))
        output = run(["vvp", "-n", binary], out_dir / "simulate.log", args.timeout)

        for line in output:
            match = re.match(r"^XCHECK (SAMPLES|UNKNOWN SAMPLES) (\d+)$", line)
            if match and match.group(1) == "SAMPLES":
                samples = int(match.group(2))
            elif match:
                unknown = int(match.group(2))
            elif line.startswith("XCHECK CHECKED "):
                checked = line.split()[2:]
        if "XCHECK DONE" not in output or samples is None or unknown is None or not checked:
            raise Failure("the bench did not finish")
        if samples == 0:
            raise Failure("the bench checked no output")
        outputs = sorted({re.match(r"^XCHECK UNKNOWN (\S+) =", line).group(1)
                          for line in output if re.match(r"^XCHECK UNKNOWN \S+ =", line)})
        say(f"checked {', '.join(checked)}")
        if unknown:
            failed.append(f"{unknown} of {samples} samples unknown in {', '.join(outputs)}")
    except Failure as error:
        failed.append(str(error))

    print(f"FIGURE xcheck_{level}_outputs {len(checked)}")
    print(f"FIGURE xcheck_{level}_samples {samples if samples is not None else 'none'}")
    print(f"FIGURE xcheck_{level}_unknown {unknown if unknown is not None else 'none'}")
    if failed:
        for item in failed:
            say(f"MISS {item}")
        say(f"XCHECK FAIL {level}")
        return 1
    say(f"XCHECK PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
