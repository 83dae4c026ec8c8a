#!/usr/bin/env python3
# =====================================================================
#  run_model.py   Build and run rumur model checks
# =====================================================================

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

MODEL_DIR = pathlib.Path(__file__).resolve().parent


def fail(message):
    print(f"run_model: {message}", file=sys.stderr)
    sys.exit(2)


# =====================================================================
#  Configuration files
# =====================================================================

def read_checks(path):
    checks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2:
            fail(f"{path}:{number}: expected 'name model [NAME=VALUE ...]'")
        checks.append({"name": fields[0], "model": fields[1],
                       "set": parse_settings(fields[2:], f"{path}:{number}"),
                       "expect": None})
    return checks


def read_case(directory):
    path = directory / "case.conf"
    if not path.is_file():
        fail(f"{path} is missing")
    case = {"name": directory.name, "model": None, "set": {}, "expect": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key == "model":
            case["model"] = value
        elif key == "set":
            case["set"].update(parse_settings(value.split(), f"{path}:{number}"))
        elif key == "expect":
            case["expect"] = value
        else:
            fail(f"{path}:{number}: unknown key '{key}'")
    if case["model"] is None or case["expect"] is None:
        fail(f"{path}: needs 'model' and 'expect'")
    return case


def parse_settings(items, where):
    settings = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not re.fullmatch(r"[A-Z_][A-Z0-9_]*", name) or not value:
            fail(f"{where}: bad setting '{item}'")
        settings[name] = value
    return settings


# =====================================================================
#  Variant source
# =====================================================================

def apply_settings(source, settings, where):
    for name, value in settings.items():
        pattern = re.compile(rf"^(\s+{name}\s*:\s*)[^;]+;", re.MULTILINE)
        source, count = pattern.subn(rf"\g<1>{value};", source)
        if count != 1:
            fail(f"{where}: constant {name} found {count} times")
    return source


# =====================================================================
#  Build and run
# =====================================================================

def run_check(check, build, threads, timeout):
    model = MODEL_DIR / check["model"]
    if not model.is_file():
        fail(f"{check['name']}: model {model} not found")
    work = build / check["name"]
    work.mkdir(parents=True, exist_ok=True)

    source = apply_settings(model.read_text(), check["set"], check["name"])
    variant = work / f"{check['name']}.m"
    variant.write_text(source)

    generated = work / f"{check['name']}.c"
    binary = work / check["name"]
    log = work / "verifier.log"
    commands = [
        ["rumur", "--threads", str(threads), "--colour", "off", str(variant), "--output", str(generated)],
        ["cc", "-O2", "-mcx16", "-o", str(binary), str(generated), "-lpthread"],
    ]
    for command in commands:
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, file=sys.stderr)
            return {"name": check["name"], "status": "BUILD FAILED"}

    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        timed_out = True
    seconds = time.monotonic() - start
    log.write_text(output)

    summary = {"name": check["name"], "seconds": seconds, "states": None, "rules": None,
               "error": None, "status": None}
    found = re.search(r"^\s*(\d+) states, (\d+) rules fired", output, re.MULTILINE)
    if found:
        summary["states"], summary["rules"] = int(found.group(1)), int(found.group(2))
    error = (re.search(r"The following is the error trace for the error:\s*\n\s*\n\s*(.+)", output) or
             re.search(r"^\s*(liveness property \"[^\"]*\" violated)", output, re.MULTILINE))
    if error:
        summary["error"] = re.sub(r"\S*/([^/\s]+\.m)", r"\1", error.group(1).strip())
        excerpt = work / "trace.txt"
        excerpt.write_text(trace_excerpt(output))
        summary["trace"] = excerpt

    if timed_out:
        summary["status"] = "TIMEOUT"
    elif "No error found." in output and result.returncode == 0 and found:
        summary["status"] = "PASS"
    elif error:
        summary["status"] = "ERROR"
    else:
        summary["status"] = "UNDECIDED"
    return summary


def trace_excerpt(output):
    lines = [re.sub(r"\S*/([^/\s]+\.m)", r"\1", line) for line in output.splitlines()]
    start = next(i for i, line in enumerate(lines)
                 if "error trace for the error" in line or "violated:" in line)
    end = next((i for i, line in enumerate(lines) if "End of the error trace" in line), len(lines))
    steps = [i for i in range(start, end) if lines[i].startswith(("Rule ", "Startstate "))]
    detail_from = steps[-2] if len(steps) >= 2 else start
    kept = [line for line in lines[start:steps[0] if steps else end] if line.strip()]
    for i in range(steps[0] if steps else end, end):
        if lines[i].startswith(("Rule ", "Startstate ")) or (i >= detail_from and "Undefined" not in lines[i]):
            kept.append(lines[i])
    return "\n".join(kept) + "\n"


def report(summary):
    states = summary.get("states")
    rules = summary.get("rules")
    text = (f"{summary['name']:<28} {summary['status']:<10} "
            f"{states if states is not None else '-':>10} states "
            f"{rules if rules is not None else '-':>11} rules "
            f"{summary.get('seconds', 0):7.1f} s")
    if summary.get("error"):
        text += f"  [{summary['error']}]"
    print(text, flush=True)


# =====================================================================
#  Main
# =====================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--checks", type=pathlib.Path)
    parser.add_argument("--cases", type=pathlib.Path, nargs="*", default=[])
    args = parser.parse_args()

    # Install rumur when missing
    if shutil.which("rumur") is None and shutil.which("apt-get") and os.geteuid() == 0:
        subprocess.run(["apt-get", "update", "-qq"], check=False)
        subprocess.run(["apt-get", "install", "-y", "-qq", "rumur"], check=False)
    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            fail(f"'{tool}' not found; install the Debian package rumur (apt-get install rumur) and a C compiler")

    failures = 0

    if args.checks:
        for check in read_checks(args.checks):
            summary = run_check(check, args.build.resolve(), args.threads, args.timeout)
            report(summary)
            if summary["status"] != "PASS":
                failures += 1

    # A planted fault can break more than one property, and with several
    # threads the first error found varies. Cases run on one thread, so each
    # reports the error at the end of the shortest trace.
    for directory in args.cases:
        case = read_case(directory)
        summary = run_check(case, args.build.resolve(), 1, args.timeout)
        report(summary)
        expected = case["expect"]
        if summary["status"] == "ERROR" and expected in (summary["error"] or ""):
            print(f"{case['name']:<28} expected failure seen: {expected}")
        else:
            print(f"{case['name']:<28} MISSED: expected '{expected}'")
            failures += 1

    if not args.checks and not args.cases:
        fail("nothing to run")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
