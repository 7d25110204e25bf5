#!/usr/bin/env python3
import argparse
import math
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="folder of a sign-off run")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corner", default="FF")
parser.add_argument("--margin", type=float, default=10.0, help="ps")
args = parser.parse_args()


def verdict(ok, text):
    print(("PASS" if ok else "FAIL") + " hold_inside: " + text)
    sys.exit(0 if ok else 1)


failures = []
for mode in args.modes.split(","):
    facts = os.path.join(args.run, "timing", mode, args.corner, "sta.tsv")
    if not os.path.isfile(facts):
        verdict(False, f"{facts} is missing")
    worst = None
    ports = None
    with open(facts) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            # slack min hold <end is a port> <slack ns> <end pin> <start pin>
            if len(fields) < 7:
                verdict(False, f"{facts}:{number}: a hold row with {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                verdict(False, f"{facts}:{number}: slack '{fields[4]}' is not a number")
            if not math.isfinite(slack):
                continue
            end, start = fields[5], fields[6]
            # a port has no instance part in its name
            if fields[3] != "0" or "/" not in start or "/" not in end:
                if ports is None or slack < ports[0]:
                    ports = (slack, end, start)
                continue
            if worst is None or slack < worst[0]:
                worst = (slack, end, start)
    if worst is None:
        verdict(False, f"{facts} holds no hold row between registers")
    print(f"{mode} {args.corner}: worst hold between registers {worst[0]:.1f} ps, {worst[2]} to {worst[1]}")
    if ports is not None:
        print(f"{mode} {args.corner}: worst hold at a port {ports[0]:.1f} ps, {ports[2]} to {ports[1]}")
    if worst[0] < args.margin:
        failures.append(f"{mode} {worst[0]:.1f} ps")

if failures:
    verdict(False, f"hold between registers below {args.margin:.0f} ps at {args.corner}: " + ", ".join(failures))
verdict(True, f"hold between registers at least {args.margin:.0f} ps at {args.corner} in every mode")
