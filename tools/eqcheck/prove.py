import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def strip_scan_outputs(source, target):
    text = source.read_text()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"{source}: no single scan_out declaration to take off")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    design = json.loads(Path(f"designs/{args.level}.json").read_text())
    sources = [str(Path(name).resolve()) for name in design["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    synthesis = Path(args.build, "synth", args.level).resolve()
    liberty = (synthesis / "liberty.txt").read_text().split()
    liberty = [str(Path(name).resolve()) for name in liberty]

    # eqcheck refuses links and inputs beside its job, so it runs in the real folder with inputs below
    work = Path(args.build, "equiv", args.level).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    netlist = Path(args.netlist).resolve()
    scan = re.search(r"^\s*SDFH", netlist.read_text(), re.M) is not None
    if scan:
        strip_scan_outputs(netlist, inputs / "net.v")
    else:
        shutil.copyfile(netlist, inputs / "net.v")

    reference = ["gatesyn", "ref", "--top", args.level, "-o", str(inputs / "ref.v")]
    reference += ["--findings", str(inputs / "ref.found"), "--threads", str(args.threads)]
    for name in liberty:
        reference += ["--lib", name]
    if args.level == "rob_top":
        reference += ["--blackbox", "rob_slice"]
    if scan:
        reference += ["--remove-port", "scan_out"]
    subprocess.run(reference + sources, check=True)

    # An x that the source leaves (a read past an array's end, say) may take any value in the netlist.
    found = (inputs / "ref.found").read_text().splitlines()
    loose = [line for line in found if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in loose:
        print(f"reference finding: {line}")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: [{', '.join(repr(name) for name in liberty)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
    ]

    # clk and reg_clk are one synchronous pair, which the pulse guard would refuse
    if len(clocks) > 1:
        job.append("control_rule: off")
    if scan:
        job.append("constants: {scan_en: 0}")
    if (synthesis / "stages").is_dir() and netlist == (synthesis / "synth.v"):
        shutil.copytree(synthesis / "stages", inputs / "stages")
        job.append("hints: ['in/stages']")
    job += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
