#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_job.py : eqcheck job and netlist copy for one proof
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCAN_OUTPUT = "scan_out"


def scan_stitched(text):
    # Synthesis leaves scan_in unread, so any cell pin on it means chains.
    return re.search(r"\.\w+\s*\(\s*scan_in\s*\[\s*\d+\s*\]\s*\)", text) is not None


def drop_output(text, port):
    # port list of the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv_job: the netlist has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # declaration becomes a wire, so that its drivers stay legal
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="real run folder; inputs go to its in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--scan", choices=["auto", "yes", "no"], default="auto")
    parser.add_argument("--reset", action="append", default=[], help="NAME=0|1 held at the start")
    parser.add_argument("--cloned-gates", action="store_true", help="registers may take copies of clock gates")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    inputs = run / "in"
    text = Path(arguments.netlist).read_text()

    # scan outputs
    scan = scan_stitched(text) if arguments.scan == "auto" else arguments.scan == "yes"
    if scan:
        text = drop_output(text, SCAN_OUTPUT)
    (inputs / "net.v").write_text(text)
    (run / "scan").write_text("yes\n" if scan else "no\n")

    # job file
    # With two clocks the pulse rule is off, so glitches and the crossings
    # are left to the sign-off's crossing check.
    libraries = ", ".join(f"'{Path(library).resolve()}'" for library in arguments.lib)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    constants = ", ".join(f"{name}: 0" for name in arguments.constant)
    # A layout that clones a register equals the golden only from reset.
    resets = ", ".join(f"{name}: {value}" for name, value in (reset.split("=") for reset in arguments.reset))
    hints = [f"'in/{name}'" for name in ("stages", "hints") if (inputs / name).is_dir()]

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "clock_gates: as_enables",
        *(["cloned_gates: allow"] if arguments.cloned_gates else []),
        "control_rule: off",
        f"constants: {{{constants}}}",
        *([f"reset: {{{resets}}}", "reset_cycles: 3"] if resets else []),
        f"hints: [{', '.join(hints)}]",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"equiv_job: {run / 'job.yaml'} written, scan outputs {'removed' if scan else 'kept'}")


if __name__ == "__main__":
    main()
