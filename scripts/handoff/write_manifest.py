#!/usr/bin/env python3
"""Hand-off manifest, checksums and guide"""

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import string
import subprocess
import sys

CORNERS = {"slow": "maximum RC", "typ": "nominal RC", "fast": "minimum RC"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip("\n")


def key_values(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s+(.+?)\s*$", line)
        if match and not line.startswith("#"):
            values[match.group(1)] = match.group(2)
    return values


def need(condition, message):
    if not condition:
        sys.exit(f"write_manifest: {message}")


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--template", type=pathlib.Path, required=True)
    parser.add_argument("--signoff-report", type=pathlib.Path)
    parser.add_argument("--release", required=True, help="release that the views belong to")
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--references", default="flow/handoff_references.txt",
                        help="file of the hand-off SDC's reference registers")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    design, handoff, logs = args.design, args.handoff, args.handoff / "logs"

    # Views and their checksums
    views = sorted(
        path.relative_to(handoff).as_posix()
        for path in handoff.rglob("*")
        if path.is_file() and path.parts[len(handoff.parts)] not in ("logs", "spoiled")
        and path.name not in ("MANIFEST", "SHA256SUMS", "README.rst", "inputs.sha256")
    )
    need(views, f"no views in {handoff}")
    sums = {view: sha256(handoff / view) for view in views}
    sizes = {view: (handoff / view).stat().st_size for view in views}

    # Commit and state of the checkout
    commit = git("rev-parse", "HEAD")
    subject = git("log", "-1", "--format=%s")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    changed = [path for path in changed if not path.startswith("handoff/")]
    tree = "clean" if not changed else "with local changes to " + ", ".join(changed)

    # Stage signatures of the build, against this checkout
    stamps = sorted((args.build / "stamps").glob("*.sig"))
    if not stamps:
        stages = "not recorded (the build folder has no stage signatures)"
    else:
        differ = set()
        for stamp in stamps:
            for line in stamp.read_text().splitlines()[1:]:
                match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
                if match and not match.group(2).startswith("/"):
                    path = pathlib.Path(match.group(2))
                    if not path.is_file() or sha256(path) != match.group(1):
                        differ.add(match.group(2))
        stages = "match this checkout" if not differ else "differ from this checkout in " + ", ".join(sorted(differ))

    # Database, run figures and sign-off verdict
    here = pathlib.Path.cwd()
    build = args.build.absolute()
    build = build.relative_to(here).as_posix() if build.is_relative_to(here) else build.as_posix()
    database = args.build / "final.odb"
    database_sum = sha256(database)
    written = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc)
    flow = key_values(args.build / "reports" / "final.txt")
    block = key_values(logs / "block.txt")
    signoff = "none (no sign-off report judged this database)"
    record = "none"
    if args.signoff_report and args.signoff_report.is_file():
        report = json.loads(args.signoff_report.read_text())
        if database_sum in report.get("inputs", {}).values():
            gds_judged = sums[f"{design}.gds"] in report["inputs"].values()
            kind = "release run" if report.get("release") else "run"
            signoff = (
                f"SIGNOFF {report.get('verdict')} of configuration {report.get('name')} by signoff "
                f"{report.get('version')} ({kind}), in {args.signoff_report}"
                + ("" if gds_judged else ", but on another GDS")
            )
            check = report.get("checks", {}).get("record", {})
            items = check.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            if check.get("status") == "pass":
                record = f"{passed} of {len(items)} figures within the bars of runs/signoff.csv"
            elif check.get("status") == "n/a":
                record = "written to runs/signoff.csv by this run (--record)"
            else:
                record = f"{check.get('status', 'not run')} against runs/signoff.csv"
        else:
            signoff = f"none ({args.signoff_report} judged another database)"

    # Figures of the checks
    liberty = {}
    for line in (logs / "check_liberty.txt").read_text().splitlines():
        match = re.match(r"check_liberty: (\w+)\s+(\S+) to (\S+) at (\S+) fF: rise (\S+) ns, fall (\S+) ns; clock tree path (\S+) ns", line)
        if match:
            liberty[match.group(1)] = match.groups()
    need(set(liberty) == set(CORNERS), "check_liberty.txt lacks a corner's figures")
    need("check_liberty: all checks passed" in (logs / "check_liberty.txt").read_text(), "the Liberty check did not pass")
    timing = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            text = (logs / f"check_sdc_{mode}_{corner}.txt").read_text()
            need("check_sdc: all checks passed" in text, f"the {mode} SDC check at {corner} did not pass")
            found = dict(re.findall(r"^PASS slack\.(\w+): (\S+) ns here", text, re.M))
            flow_found = dict(re.findall(r"^PASS flow\.(\w+): \S+ ns here, (\S+) ns", text, re.M))
            timing.append([mode, corner, found["setup"], found["hold"],
                           f"{flow_found['setup']}, {flow_found['hold']}" if flow_found else "none"])
    need("check_lef: all checks passed" in (logs / "check_lef.txt").read_text(), "the LEF check did not pass")
    conditions = {}
    for corner, rc in CORNERS.items():
        text = (handoff / f"{design}_{corner}.lib").read_text()
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text).group(1)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)
        conditions[corner] = f"{float(voltage):g} V, {float(temperature):g} C, {rc}"

    # Write the manifest and checksums
    args.output.mkdir(parents=True, exist_ok=True)
    records = [
        ("design", design),
        ("release", args.release),
        ("commit", commit),
        ("commit_subject", subject),
        ("checkout", tree),
        ("stage_inputs", stages),
        ("build", build),
        ("database_sha256", database_sum),
        ("database_written", written.strftime("%Y-%m-%d %H:%M UTC")),
        ("signoff", signoff),
        ("signoff_record", record),
        ("die_um", f"{block['die_width_um']} x {block['die_height_um']}"),
        ("core_um", f"{block['core_width_um']} x {block['core_height_um']}"),
        ("signal_pins", block["signal_pins"]),
        ("supply_pins", block["supply_pins"]),
        ("top_layer", block["top_layer"]),
        ("scan_chains", args.scan_chains),
    ] + [(f"flow_{key}", value) for key, value in flow.items()]
    with open(args.output / "MANIFEST", "w") as file:
        file.write(f"# {design} hand-off manifest, written by scripts/handoff/write_manifest.py\n")
        for key, value in records:
            file.write(f"{key:28} {value}\n")
    with open(args.output / "SHA256SUMS", "w") as file:
        for view in views:
            file.write(f"{sums[view]}  {view}\n")

    # Write the guide from its template
    products = [v for v in views if v.endswith((".gds", ".spef", ".v", ".odb"))]
    fields = dict(records)
    fields.update(
        {
            "checksums": rst_table(["File", "Bytes", "SHA-256"],
                                   [[f"``{v}``", f"{sizes[v]:,}", f"``{sums[v]}``"] for v in products]),
            "corners": rst_table(
                [
                    "Corner",
                    "Conditions",
                    f"{liberty['slow'][1]} to {liberty['slow'][2]} at {liberty['slow'][3]} fF, rise / fall (ns)",
                    f"{liberty['slow'][1]} tree, late (ns)",
                ],
                [[corner, conditions[corner], f"{liberty[corner][4]} / {liberty[corner][5]}", liberty[corner][6]] for corner in CORNERS],
            ),
            "timing": rst_table(
                ["Mode", "Corner", "Setup slack (ns)", "Hold slack (ns)", "Flow's final report, setup and hold (ns)"],
                timing,
            ),
            "references": args.references,
            "core_width": block["core_width_um"],
            "core_height": block["core_height_um"],
        }
    )
    template = string.Template(args.template.read_text())
    (args.output / "README.rst").write_text(template.substitute(fields))
    print(f"write_manifest: {len(views)} views, manifest and guide in {args.output}")


if __name__ == "__main__":
    main()
