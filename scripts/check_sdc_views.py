#!/usr/bin/env python3
# ============================================================================
# check_sdc_views.py
# Mode views against the sign-off slack of the same database
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")

# Worst slack of each side, and the report items that take part in it
SIDES = {"max": ("setup", "output_setup", "recovery"), "min": ("hold", "output_hold", "removal")}

# The report gives five significant digits
TOLERANCE_NS = 0.001

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def cannot_run(message):
    print(f"FAIL {message}")
    print("SDC VIEW CHECK FAIL (could not run)")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ============================================================================
# Sign-off report
# ============================================================================

# While a sign-off run is under way its folder holds a marker and no report
# yet, so the check waits for it rather than read a report of another run.
def read_report(path, database_hash, wait_s):
    deadline = time.time() + wait_s
    marker = os.path.join(os.path.dirname(path), ".signoff")
    while True:
        if os.path.isfile(path):
            try:
                with open(path) as stream:
                    report = json.load(stream)
                break
            except json.JSONDecodeError:
                pass
        elif not os.path.exists(marker) or time.time() > deadline:
            cannot_run(f"no sign-off report at {path}")
        time.sleep(60)
    inputs = report.get("inputs", {})
    hashes = [value for key, value in inputs.items() if key.endswith("final.odb")]
    # The report of an ECO also names its frozen start, so a report with
    # several databases must name this one among them
    if len(hashes) > 1 and database_hash in hashes:
        hashes = [database_hash]
    if hashes != [database_hash]:
        cannot_run(f"{path} is the report of final.odb {hashes or 'unknown'}, not of {database_hash}")
    items = {}
    for check in ("slack",):
        if check not in report.get("checks", {}):
            cannot_run(f"{path} has no {check} check")
        for item in report["checks"][check]["items"]:
            match = re.match(r"\s*(-?\d+(\.\d+)?(e-?\d+)?) ns", item.get("text", ""))
            if match:
                items[item["name"]] = float(match.group(1))
    return items


# ============================================================================
# Views
# ============================================================================

def check_standalone(path, database_hash, root):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or f"final.odb sha256 {database_hash}" not in lines[0]:
        fail(f"{os.path.basename(path)}: the first line does not name final.odb sha256 {database_hash}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("source", "read_sdc", "include"):
            fail(f"{os.path.basename(path)}:{number}: {words[0]} reads another file")
        for token in re.findall(r"(?:^|[\s{\"\[])(/[\w.+-]+(?:/[\w.+-]+)+)", line):
            if not os.path.abspath(token).startswith(root):
                fail(f"{os.path.basename(path)}:{number}: names {token}, outside the repository")


def session_slack(script, mode, corner, views, database, threads, log_dir):
    environment = dict(os.environ, VIEWS_MODE=mode, VIEWS_CORNER=corner, VIEWS_DIR=views, VIEWS_DATABASE=database)
    log_path = os.path.join(log_dir, f"sdc_{mode}_{corner}.log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), script]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"{mode} {corner}: {error}")
    with open(log_path) as log:
        text = log.read()
    match = re.search(r"^sdc: \S+ \S+ max (\S+) min (\S+)$", text, re.MULTILINE)
    if result.returncode or not match:
        fail(f"{mode} {corner}: the session ended with status {result.returncode} and no slack, see {log_path}")
        return None
    return float(match.group(1)), float(match.group(2))


# ============================================================================
# Main
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--wait", type=int, default=0, help="seconds to wait for a sign-off run under way")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--logs", required=True)
parser.add_argument("--modes", default=",".join(MODES))
arguments = parser.parse_args()

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
script = os.path.join(root, "scripts", "check_sdc_view.tcl")
os.makedirs(arguments.logs, exist_ok=True)

try:
    database_hash = sha256(arguments.database)
except OSError as error:
    cannot_run(str(error))

modes = arguments.modes.split(",")
for mode in modes:
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"tdec_{mode}_{corner}.sdc")
        if not os.path.isfile(path):
            cannot_run(f"cannot read {path}")
        check_standalone(path, database_hash, root)

items = read_report(arguments.report, database_hash, arguments.wait)

print(f"{'mode':6s} {'corner':16s} {'side':4s} {'view':>10s} {'sign-off':>10s}")
for mode in modes:
    for corner, corner_name in CORNERS.items():
        slack = session_slack(script, mode, corner, arguments.views, arguments.database, arguments.threads, arguments.logs)
        if slack is None:
            continue
        for side, measured in zip(("max", "min"), slack):
            # Shift holds the resets, so it has no recovery or removal items
            keys = [f"{kind}/{mode}/{corner_name}" for kind in SIDES[side] if f"{kind}/{mode}/{corner_name}" in items]
            if f"{SIDES[side][0]}/{mode}/{corner_name}" not in keys:
                cannot_run(f"{arguments.report} has no slack item {SIDES[side][0]}/{mode}/{corner_name}")
            expected = min(items[key] for key in keys)
            print(f"{mode:6s} {corner_name:16s} {side:4s} {measured:10.5f} {expected:10.5f}")
            if abs(measured - expected) > TOLERANCE_NS:
                fail(f"{mode} {corner_name} {side}: {measured:.5f} ns from the view, {expected:.5f} ns at sign-off")

if failures:
    print(f"SDC VIEW CHECK FAIL ({len(failures)} faults)")
    sys.exit(1)
print("SDC VIEW CHECK PASS")
