#!/usr/bin/env python3
# =============================================================================
# make_source.py          Patched source copy for the bench
# =============================================================================

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ("rtl", "tb", "model", "tests", "sim")
SKIPPED = shutil.ignore_patterns("__pycache__", "*.pyc")


def fail(text):
    sys.exit("make_source: %s" % text)


def run(command, folder):
    result = subprocess.run(command, cwd=folder, stdin=subprocess.DEVNULL, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        sys.stderr.write(result.stderr)
        fail("%s failed with exit %d" % (" ".join(command), result.returncode))
    return result.stdout


# -----------------------------------------------------------------------------
# Copy and patches
# -----------------------------------------------------------------------------

def copy_sources(target):
    if os.path.lexists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for folder in COPIED:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(target, folder), ignore=SKIPPED)
    shutil.copy2(os.path.join(ROOT, "design.json"), os.path.join(target, "design.json"))


# --forward makes an already applied patch a failure instead of a reversal.
# patch reports offsets without failing, so its own report is read too.
def apply_patches(target):
    patches = sorted(glob.glob(os.path.join(ROOT, "eco", "*.patch")))
    if not patches:
        fail("no patch in eco/")
    for path in patches:
        output = run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-i", path], target)
        for line in output.splitlines():
            if "fuzz" in line or "reject" in line.lower():
                fail("%s does not apply cleanly: %s" % (os.path.basename(path), line))
            if "offset" in line:
                print("%s: %s" % (os.path.basename(path), line))
        print("applied %s" % os.path.relpath(path, ROOT))
    leftovers = [name for name in glob.glob(os.path.join(target, "**", "*"), recursive=True)
                 if name.endswith((".rej", ".orig"))]
    if leftovers:
        fail("patch left %s" % ", ".join(sorted(leftovers)))
    return patches


# A bad input for the bench: one patch applied exactly, forward or reversed
def apply_bad_patch(target, name, reverse=False):
    path = os.path.join(ROOT, "eco", name)
    command = ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-i", path]
    if reverse:
        command.insert(1, "--reverse")
    output = run(command, target)
    for line in output.splitlines():
        if "fuzz" in line or "reject" in line.lower() or "offset" in line:
            fail("%s does not apply cleanly: %s" % (name, line))
    print("applied %s%s" % (name, " in reverse" if reverse else ""))


# -----------------------------------------------------------------------------
# Cases and design.json
# -----------------------------------------------------------------------------

def generate_cases(target):
    output = run([sys.executable, "-B", os.path.join("tests", "gen_cases.py")], target)
    sys.stdout.write(output)


def prefixed(prefix, path):
    return "%s/%s" % (prefix, path)


def write_design(target, frozen_rtl):
    prefix = os.path.relpath(target, ROOT).replace(os.sep, "/")
    with open(os.path.join(target, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, "design.json")) as handle:
        release = json.load(handle)

    design["files"] = [prefixed(prefix, path) for path in design["files"]]
    design["inc"] = [prefixed(prefix, path) for path in design["inc"] or []]
    design["model"] = prefixed(prefix, design["model"])
    bench = design["bench"]
    bench["files"] = [prefixed(prefix, path) for path in bench["files"]]
    bench["inc"] = [prefixed(prefix, path) for path in bench["inc"] or []]
    bench["data"] = [prefixed(prefix, path) for path in bench["data"]]

    # The bench runs from the project root, so every run is pointed at the
    # copy's own case files.
    runs = bench["plusargs"]
    if frozen_rtl:
        runs = [entry for entry in runs if entry not in release["bench"]["plusargs"]]
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (entry, prefix) for entry in runs]

    with open(os.path.join(target, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design.json: %d files, %d bench runs, under %s" % (len(design["files"]), len(runs), prefix))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Build the patched source copy of the sources")
    parser.add_argument("target", help="copy folder under build/, from the project root, e.g. build/eco/src")
    parser.add_argument("--frozen-rtl", action="store_true",
                        help="take back release 1.2's requantizer change, keeping only the bench runs that the "
                             "patches add or change")
    parser.add_argument("--unmended-schedule", action="store_true",
                        help="put back the split schedule without level pointers, with the same runs as --frozen-rtl")
    args = parser.parse_args()

    # The folder is removed first, so it must lie inside the build folder.
    target = os.path.normpath(os.path.join(ROOT, args.target))
    inside = os.path.relpath(target, os.path.join(ROOT, "build"))
    if inside == "." or inside.split(os.sep)[0] == "..":
        fail("%s is not a folder under build/" % args.target)
    copy_sources(target)
    apply_patches(target)
    if args.frozen_rtl:
        apply_bad_patch(target, "requant/01_requant_rtl.patch", reverse=True)
    if args.unmended_schedule:
        apply_bad_patch(target, "unmended/chan_split_sched.patch")
    generate_cases(target)
    write_design(target, args.frozen_rtl or args.unmended_schedule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
