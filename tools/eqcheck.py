#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message, code=1):
    print(f"eqcheck.py: {message}", file=sys.stderr)
    sys.exit(code)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def module_span(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return match.start(), end


def plain(name):
    return name.strip().lstrip("\\").strip()


def strip_outputs(text, top, ports):
    start, end = module_span(text, top)
    body = text[start:end]
    header_end = body.find(");") + 2
    header = body[:header_end]
    rest = body[header_end:]
    open_paren = header.find("(")
    names = header[open_paren + 1:-2].split(",")
    kept = [name for name in names if plain(name) not in ports]
    if len(kept) != len(names) - len(ports):
        fail(f"the netlist header lacks some of {' '.join(sorted(ports))}")
    header = header[:open_paren + 1] + ",".join(kept).strip() + ");"
    for port in ports:
        pattern = re.compile(rf"^\s*output\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;\n", re.M)
        match = pattern.search(rest)
        if not match:
            fail(f"no output declaration of {port} in the netlist")
        has_wire = re.search(rf"^\s*wire\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;", rest, re.M)
        replacement = "" if has_wire else f"  wire {match.group(1) or ''}{port};\n"
        rest = rest[:match.start()] + replacement + rest[match.end():]
    return text[:start] + header + rest + text[end:]


# Each held input enters through an input pad, which the check keeps as a box, so the constant would
# stop at the pad. The pad is replaced by an assign in both designs to carry it to the scan flops.
def pass_through_pads(text, top, held_inputs):
    start, end = module_span(text, top)
    body = text[start:end]

    assigns = re.findall(r"assign\s+(\\\S+\s|[\w\[\]:]+)\s*=\s*(\\\S+\s|[\w\[\]:]+)\s*;", body)
    reached = set(held_inputs)
    growing = True
    while growing:
        growing = False
        for left, right in assigns:
            if plain(right) in reached and plain(left) not in reached:
                reached.add(plain(left))
                growing = True

    count = 0
    pieces = []
    last = 0
    for statement in re.finditer(r"[^;]*;", body):
        source = statement.group(0)
        if ".p2c" not in source or ".pad" not in source:
            continue
        pins = dict(re.findall(r"(?<=[\s(,])\.(\w+)\s*\(\s*(.*?)\s*\)\s*[,)]", source, re.S))
        if plain(pins.get("pad", "")) not in reached or not pins.get("p2c"):
            continue
        pieces.append(body[last:statement.start()])
        pieces.append(f"\n  assign {pins['p2c']} = {pins['pad']} ;")
        last = statement.end()
        count += 1
    pieces.append(body[last:])
    return text[:start] + "".join(pieces) + text[end:], count


# The first difference, and the checker's diagnosis with the golden's register cells named by their outputs.
# The checker's own trace holds an incomplete witness, so none is asked for.
def report_difference(work, job):
    report_file = work / "report.json"
    if not report_file.is_file():
        return
    differences = json.loads(report_file.read_text()).get("comparison", {}).get("differences") or []
    if not differences:
        return
    first = differences[0]
    print(f"counterexample: {first['golden']} differs in frame {first['frames']}")
    reference = (work / "reference_rtl.v").read_text()
    outputs = dict(re.findall(r"\)\s+(_\d+_)\s*\((?:[^;]*?)\.Q\(\s*\\?(\S+)\s*\)", reference))
    log_file = work / (job.get("log_file") or "eqcheck.log")
    for line in log_file.read_text().splitlines() if log_file.is_file() else []:
        if "diagnosis: " in line:
            text = line.split("diagnosis: ", 1)[1]
            text = re.sub(r"\b(_\d+_)(?=\[|:|,|$)", lambda match: outputs.get(match.group(1), match.group(1)), text)
            print(f"  {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--name", help="work folder under build/eqcheck/check, by default the netlist's folder name")
    parser.add_argument("--hints", type=Path, help="stage files written by synthesis")
    parser.add_argument("--scan-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--wall", type=int, default=1200, metavar="SECONDS")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json", help="design.json of the reference's sources")
    parser.add_argument("--work", type=Path, help="work folder, in place of build/eqcheck/check/NAME")
    args = parser.parse_args()
    started = time.monotonic()
    for tool in ["tclsh", "gatesyn", "eqcheck"]:
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    # DESIGN
    design = json.loads(args.design.read_text())
    top = design["top"]
    sources = [str(ROOT / name) for name in design["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    netlist = args.netlist.resolve()
    if not netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    if args.hints and not args.hints.is_dir():
        fail(f"no hint folder at {args.hints}")

    # WORK FOLDER
    # The checker refuses paths through links, and build/ is one
    work = (ROOT / "build").resolve() / "eqcheck" / "check" / (args.name or netlist.parent.name)
    if args.work:
        work = args.work.resolve()
    for given in [netlist] + ([args.hints.resolve()] if args.hints else []):
        if given.is_relative_to(work):
            fail(f"{given} lies inside the work folder {work}")
    inputs = work / "inputs"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # LIBRARIES
    settings = ROOT / "flow" / "settings.tcl"
    listing = subprocess.run(["tclsh"], input=f"source {{{settings}}}\nputs [join $slow_libs \\n]\n",
                             capture_output=True, text=True)
    libraries = [str(Path(library).resolve()) for library in listing.stdout.split()]
    if listing.returncode != 0 or not libraries:
        fail(f"could not read slow_libs from {settings}: {listing.stderr.strip()}")
    for library in libraries:
        if not Path(library).is_file():
            fail(f"missing library {library}")

    # SCAN OUTPUTS
    scan_outputs = set(args.scan_output)
    removed_from_rtl = []
    if scan_outputs:
        ports_file = work / "rtl_ports.json"
        subprocess.run(["gatesyn", "ports", "--top", top, "--threads", str(THREADS), "-o", str(ports_file),
                        *sources], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        rtl_ports = json.loads(ports_file.read_text())["modules"][top]["ports"]
        removed_from_rtl = sorted(port for port in scan_outputs if port in rtl_ports)

    # REFERENCE
    raw_reference = work / "reference_rtl.v"
    findings_file = work / "reference.findings"
    command = ["gatesyn", "ref", "--top", top, "--threads", str(THREADS), "-o", str(raw_reference),
               "--findings", str(findings_file)]
    for library in libraries:
        command += ["--lib", library]
    for port in removed_from_rtl:
        command += ["--remove-port", port]
    with open(work / "reference.log", "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the reference could not be written, see {work / 'reference.log'}")
    kinds = {line.split()[0] for line in findings_file.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        fail(f"the reference was refused, see {findings_file}")
    loose = sorted(kinds & LOOSE_FINDINGS)
    golden_x = "dont_care" if loose else "free"

    # JOB
    fields = {
        "REFERENCE": "'inputs/reference.v'",
        "BOXES": "'inputs/reference.v.boxes'",
        "CANDIDATE": "'inputs/candidate.v'",
        "TOP": f"'{top}'",
        "LIBERTY": yaml_list(libraries),
        "GOLDEN_X": golden_x,
        "CLOCKS": yaml_list(clocks),
        "HINTS": "['inputs/hints']" if args.hints else "[]",
        "WALL": str(args.wall),
    }
    job_text = (ROOT / "tools" / "eqcheck_job.yaml.in").read_text()
    for key, value in fields.items():
        job_text = job_text.replace(f"@{key}@", value)
    if "@" in job_text:
        fail("the job template has a field that is not filled")
    job_file = work / "job.yaml"
    job_file.write_text(job_text)
    held_inputs = set((yaml.safe_load(job_text).get("constants") or {}).keys())

    # INPUT COPIES
    reference, reference_pads = pass_through_pads(raw_reference.read_text(), top, held_inputs)
    (inputs / "reference.v").write_text(reference)
    shutil.copyfile(raw_reference.with_name(raw_reference.name + ".boxes"), inputs / "reference.v.boxes")
    candidate = netlist.read_text()
    if scan_outputs:
        candidate = strip_outputs(candidate, top, scan_outputs)
    candidate, candidate_pads = pass_through_pads(candidate, top, held_inputs)
    (inputs / "candidate.v").write_text(candidate)
    if args.hints:
        shutil.copytree(args.hints.resolve(), inputs / "hints")
        for stage in (inputs / "hints").glob("*.v"):
            stage.write_text(pass_through_pads(stage.read_text(), top, held_inputs)[0])
    print(f"reference: {len(sources)} sources, golden_x {golden_x}" + (f" ({' '.join(loose)})" if loose else ""))
    print(f"candidate: {args.netlist}, scan outputs removed: {' '.join(sorted(scan_outputs)) or 'none'}")
    print(f"pads passed through for {' '.join(sorted(held_inputs))}: "
          f"{reference_pads} in the reference, {candidate_pads} in the candidate")

    # CHECK
    verdict = ""
    check_started = time.monotonic()
    with open(work / "eqcheck.out", "w") as output:
        process = subprocess.Popen(["eqcheck", "--config", job_file.name], cwd=work, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        # Kill a run that overshoots its own wall budget by ten minutes, so that CI cannot hang on it
        watchdog = threading.Timer(args.wall + 600, process.kill)
        watchdog.start()
        for line in process.stdout:
            output.write(line)
            if "Verdict:" in line:
                verdict = line[line.index("Verdict:"):].strip()
        code = process.wait()
        watchdog.cancel()
    elapsed = time.monotonic() - check_started

    print(verdict or f"no verdict, see {work / 'eqcheck.out'}")
    print(f"check {elapsed:.0f} s, total {time.monotonic() - started:.0f} s, results in {work}")
    outcome = {0: "proved", 1: "failed", 2: "undecided"}.get(code, "not run")
    print(f"outcome: {outcome}")
    if code == 1:
        report_difference(work, yaml.safe_load(job_text))
    if code != 0:
        meaning = {1: "not equivalent", 2: "no answer", 3: "candidate refused", 4: "job refused"}
        fail(f"FAIL, exit {code} ({meaning.get(code, 'tool error')})", code if code > 0 else 1)
    sources_from = "" if args.design.resolve() == (ROOT / "design.json").resolve() else f" in {args.design}"
    print(f"equivalence PASS: {args.netlist} against the RTL of {top}{sources_from}")


if __name__ == "__main__":
    main()
