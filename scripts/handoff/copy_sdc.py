#!/usr/bin/env python3
# Constraints of each mode and corner as sign-off read them, copied from its timing folders
import argparse
import hashlib
import json
import pathlib
import shutil
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration of the level")
parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
parser.add_argument("--layout", required=True, help="final database the hand-off is made from")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

config = tomllib.loads(pathlib.Path(args.config).read_text())
name = pathlib.Path(args.config).name.split(".")[0]
modes = [mode["name"] for mode in config["mode"]]
sources = sorted({sdc for mode in config["mode"] for sdc in mode["sdc"]})

# The copies stand for this layout only if sign-off read the same database and the
# same constraint files as the repository holds now.
report = json.loads((pathlib.Path(args.signoff) / "report.json").read_text())
inputs = report.get("inputs", {})
problems = []
layout_sum = sha256(args.layout)
recorded = [key for key in inputs if key.endswith(f"{name}/final.odb")]
if not recorded:
    problems.append(f"sign-off recorded no final.odb of {name}")
elif inputs[recorded[0]] != layout_sum:
    problems.append(f"sign-off read another database than {args.layout}")
for sdc in sources:
    if sdc not in inputs:
        problems.append(f"sign-off recorded no {sdc}")
    elif inputs[sdc] != sha256(sdc):
        problems.append(f"{sdc} has changed since sign-off read it")
if problems:
    for problem in problems:
        print(f"copy_sdc: {problem}", file=sys.stderr)
    sys.exit(1)

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for old in out.glob(f"{name}_*.sdc"):
    old.unlink()
copied = 0
for mode in modes:
    for corner in args.corners:
        source = pathlib.Path(args.signoff) / "timing" / mode / corner / "effective.sdc"
        if not source.is_file() or source.stat().st_size == 0:
            print(f"copy_sdc: no {source}", file=sys.stderr)
            sys.exit(1)
        shutil.copyfile(source, out / f"{name}_{mode}_{corner}.sdc")
        copied += 1
print(f"copy_sdc: {copied} files for {name} ({' '.join(modes)} at {' '.join(args.corners)}), sign-off verdict {report.get('verdict')}")
