#!/usr/bin/env python3
"""Property checks of the top's mutant survivors."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
PROPERTIES = ROOT / "tb" / "proofs"
PROOFS = ["port_enable", "plane_end_marker", "step_queue", "spare_register"]
SOLVERS = {"abc": "yosys-abc", "yices": "yices-smt2"}


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def read_sections(path):
    sections = {}
    name = None
    for line in path.read_text().splitlines():
        header = re.match(r"^\s*\[(\w+)\]\s*$", line)
        if header:
            name = header.group(1)
            sections[name] = []
        elif name and line.strip() and not line.lstrip().startswith("#"):
            sections[name].append(line.strip())
    return sections


def tools_of(sections, patch):
    tools = ["sby", "yosys"] + (["patch"] if patch else [])
    for engine in sections.get("engines", []):
        words = engine.split()
        if words[0] == "abc":
            tools.append(SOLVERS["abc"])
        elif words[0] == "smtbmc":
            solver = next((word for word in words[1:] if not word.startswith("-")), "yices")
            if solver not in SOLVERS:
                raise Failure(f"unknown solver {solver}")
            tools.append(SOLVERS[solver])
        else:
            raise Failure(f"unknown engine {words[0]}")
    return tools


def source_of(name):
    found = [folder / name for folder in (RTL, PROPERTIES) if (folder / name).is_file()]
    if not found:
        raise Failure(f"missing file {name} in rtl/ and tb/proofs/")
    if len(found) > 1:
        raise Failure(f"{name} is in both rtl/ and tb/proofs/")
    return found[0]


def build(name, out_dir, patch):
    template = PROPERTIES / f"{name}.sby"
    if not template.is_file():
        raise Failure(f"missing file {template.relative_to(ROOT)}")
    sections = read_sections(template)
    for section in ("options", "engines", "script", "files"):
        if not sections.get(section):
            raise Failure(f"{template.relative_to(ROOT)} has no [{section}] section")

    # Check the tools before anything is copied
    for tool in tools_of(sections, patch):
        if shutil.which(tool) is None:
            raise Failure(f"missing tool {tool}")

    # Require a time-out in every template
    limits = [int(line.split()[1]) for line in sections["options"] if line.split()[0] == "timeout"]
    if len(limits) != 1:
        raise Failure(f"{template.relative_to(ROOT)} gives no single timeout in [options]")

    # Copy the sources from rtl/ and tb/proofs/
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    for line in sections["files"]:
        shutil.copy(source_of(line.split()[-1]), out_dir)
    shutil.copy(template, out_dir)

    # Apply the case's change to the copies. A hunk that does not match the RTL fails, because fuzz is off.
    if patch:
        result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-p2",
                                 "-d", str(out_dir), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            lines = (result.stdout + result.stderr).strip().splitlines()
            raise Failure(f"{patch} does not apply to the RTL: {lines[-1] if lines else 'no output'}")
        say(f"mutant_proofs: {name}: applied {patch}")

    engines = ", ".join(sections["engines"])
    return limits[0], engines


def run(name, out_dir, limit):
    log = out_dir / "sby.log"
    command = ["nice", "-n", "10", "sby", "-f", "-d", "work", f"{name}.sby"]
    started = time.time()
    with open(log, "w") as file:
        process = subprocess.Popen(command, cwd=out_dir, stdout=file, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        # Stop sby and its engines if its own time-out does not, with a margin for writing its results
        try:
            returncode = process.wait(timeout=limit + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"sby ran past {limit + 120} s and was stopped, log {os.path.relpath(log)}")
    return returncode, time.time() - started, log


def judge(out_dir, returncode, elapsed, log):
    text = log.read_text(errors="replace")
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    status_file = out_dir / "work" / "status"
    words = status_file.read_text().split() if status_file.is_file() else []
    status = words[0] if words else None
    if not done or done[-1][0] != status:
        raise Failure(f"unparsed result of sby (exit {returncode}), log {os.path.relpath(log)}")
    if status == "PASS" and returncode == 0:
        return f"proved in {elapsed:.0f} s"

    # Name the cause of anything but a pass
    where = f"log {os.path.relpath(log)}"
    if status == "FAIL":
        failed = re.search(r"failed assertion \S+ at (\S+?):(\d+)\S* step (\d+)", text)
        if failed:
            raise Failure(f"assertion failed at {failed.group(1)}:{failed.group(2)} in step {failed.group(3)} "
                          f"after {elapsed:.0f} s, {where}")
        raise Failure(f"sby status FAIL after {elapsed:.0f} s without a failed assertion, {where}")
    if status == "TIMEOUT":
        raise Failure(f"undecided at its time-out after {elapsed:.0f} s, {where}")
    errors = []
    for design_log in sorted((out_dir / "work" / "model").glob("*.log")):
        errors += [line.strip() for line in design_log.read_text(errors="replace").splitlines()
                   if re.search(r"\berror\b|^ERROR", line, re.IGNORECASE)]
    errors += [line.strip() for line in text.splitlines() if "ERROR" in line]
    first = errors[0] if errors else "no error line"
    raise Failure(f"sby status {status} after {elapsed:.0f} s: {first}, {where}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--proof", action="append", choices=PROOFS, help="run only this proof")
    parser.add_argument("--patch", type=Path, help="change to the copied RTL, as a unified diff against rtl/")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs")
    args = parser.parse_args()

    proofs = args.proof or PROOFS
    if args.patch and not args.patch.is_file():
        say(f"mutant_proofs: ERROR: missing file {args.patch}")
        sys.exit(2)

    failed = []
    for name in proofs:
        out_dir = args.out / name
        try:
            limit, engines = build(name, out_dir, args.patch)
            say(f"mutant_proofs: {name}: sby in {out_dir}, {engines}, time-out {limit} s")
            detail = judge(out_dir, *run(name, out_dir, limit))
            say(f"PASS  {name}: {detail}")
        except Failure as failure:
            say(f"FAIL  {name}: {failure}")
            failed.append(name)

    say(f"FIGURE mutant_proofs_proved {len(proofs) - len(failed)}")
    if failed:
        say(f"mutant_proofs: FAIL ({len(failed)} of {len(proofs)}): {', '.join(failed)}")
        sys.exit(1)
    say("mutant_proofs: PASS")


if __name__ == "__main__":
    main()
