#!/usr/bin/env python3
"""Copies the sign-off run's timing and static IR drop reports into a revision's views.

Usage: copy_signoff_reports.py SIGNOFF_DIR DATABASE VIEWS_DIR DESIGN

SIGNOFF_DIR is the sign-off command's report folder for the revision (build/signoff/NAME),
DATABASE the signed stage's database as the sign-off read it (a path relative to the
project's root), VIEWS_DIR the views folder. The reports are copied only when the sign-off
run read this very database: its report.json lists the SHA-256 of each input, and the
database's must match the file's. The worst setup and hold paths of each mode and corner go
to reports/DESIGN_MODE_CORNER_setup.rpt and _hold.rpt, the drop of each supply net to
reports/DESIGN_ir_NET.rpt, and reports/DESIGN_signoff.txt records the run's verdict and
inputs. A missing report, a database the run did not read or an unknown verdict fails.
"""
import hashlib
import json
import os
import shutil
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    print("SIGNOFF REPORTS FAIL")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 5:
        fail("usage: copy_signoff_reports.py SIGNOFF_DIR DATABASE VIEWS_DIR DESIGN")
    signoff_dir, database, views_dir, design = sys.argv[1:]
    report_file = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report_file):
        fail(f"no sign-off report {report_file}")
    if not os.path.isfile(database):
        fail(f"no database {database}")
    with open(report_file) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    if database not in inputs:
        fail(f"the sign-off run in {signoff_dir} did not read {database}")
    if inputs[database] != sha256(database):
        fail(f"{database} changed after the sign-off run in {signoff_dir}")
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "FAIL", "PARTIAL"):
        fail(f"unknown verdict {verdict!r} in {report_file}")

    out_dir = os.path.join(views_dir, "reports")
    os.makedirs(out_dir, exist_ok=True)
    copied = []
    for mode in MODES:
        for corner, library_corner in CORNERS.items():
            for check in ("setup", "hold"):
                source = os.path.join(signoff_dir, "timing", mode, library_corner, f"{check}.rpt")
                if not os.path.isfile(source) or os.path.getsize(source) == 0:
                    fail(f"no {check} report for {mode} at {corner}: {source}")
                target = os.path.join(out_dir, f"{design}_{mode}_{corner}_{check}.rpt")
                shutil.copyfile(source, target)
                copied.append(target)
    for net in NETS:
        source = os.path.join(signoff_dir, "ir", f"{net}.log")
        if not os.path.isfile(source):
            fail(f"no IR drop report for {net}: {source}")
        with open(source) as handle:
            text = handle.read()
        if "Worstcase IR drop" not in text:
            fail(f"{source} has no worst-case drop")
        target = os.path.join(out_dir, f"{design}_ir_{net}.rpt")
        shutil.copyfile(source, target)
        copied.append(target)

    provenance = os.path.join(out_dir, f"{design}_signoff.txt")
    with open(provenance, "w") as handle:
        handle.write(f"# Written by scripts/copy_signoff_reports.py from {report_file}\n")
        handle.write(f"signoff version: {report.get('version')}\n")
        handle.write(f"design: {report.get('name')}\n")
        handle.write(f"verdict: SIGNOFF {verdict}\n")
        handle.write(f"release run: {report.get('release')}\n")
        for path in sorted(inputs):
            handle.write(f"input {path} sha256 {inputs[path]}\n")
    for path in copied + [provenance]:
        print(f"wrote {path}")
    print(f"SIGNOFF REPORTS PASS: {len(copied)} reports from a SIGNOFF {verdict} run")


if __name__ == "__main__":
    main()
