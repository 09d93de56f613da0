#!/usr/bin/env python3
# =============================================================================
# splice_def.py  Change's routing spliced into the patched DEF
# =============================================================================

import argparse
import re
import sys


def net_entries(text):
    """NETS section split into (start, end) spans by net name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[body_start:end], re.S | re.M):
        name = match.group(1).replace("\\", "")
        entries[name] = (body_start + match.start(), body_start + match.end(), match.group(0))
    return entries, start, end


def split_routing(entry):
    """The entry without its routing, and the routing statement."""
    body = entry.rstrip().rstrip(";").rstrip()
    match = re.search(r"\n?\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if not match:
        return body, ""
    return body[:match.start()], body[match.start():].strip()


def main():
    parser = argparse.ArgumentParser(description="Splice the change's routing into the patched DEF")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    classes = {}
    for line in open(arguments.classes):
        kind, _, name = line.strip().partition(" ")
        if name.startswith("{") and name.endswith("}"):
            name = name[1:-1]
        classes[name.replace("\\", "")] = kind

    patched = open(arguments.patched).read()
    scratch = open(arguments.scratch).read()
    patched_nets, _, _ = net_entries(patched)
    scratch_nets, _, _ = net_entries(scratch)

    replacements = []
    unrouted = []
    for name, kind in sorted(classes.items()):
        if name not in patched_nets:
            sys.exit(f"splice: {name} is not in the patched DEF")
        if name not in scratch_nets:
            sys.exit(f"splice: {name} is not a routed net of the scratch DEF")
        begin, finish, entry = patched_nets[name]
        head, old_routing = split_routing(entry)
        _, new_routing = split_routing(scratch_nets[name][2])
        if not new_routing:
            unrouted.append(name)
            continue
        if kind == "branch":
            if not old_routing:
                sys.exit(f"splice: {name} gains a branch but has no old wiring")
            # A via or wire that the branch drew exactly where the old wiring
            # has it would stand twice, which the checker counts as a short
            old_segments = {" ".join(part.split()) for part in re.split(r"\s+NEW\s+", re.sub(
                r"^\+ (ROUTED|FIXED|COVER)\s+", "", old_routing))}
            new_segments = [part for part in re.split(r"\s+NEW\s+", re.sub(
                r"^\+ (ROUTED|FIXED|COVER)\s+", "", new_routing)) if " ".join(part.split()) not in old_segments]
            if not new_segments:
                sys.exit(f"splice: the branch of {name} adds nothing to its old wiring")
            routing = old_routing + "".join("\n      NEW " + part for part in new_segments)
        else:
            routing = new_routing
        replacements.append((begin, finish, f"{head}\n      {routing} ;"))
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} nets of the change have no routing: {' '.join(unrouted[:10])}")

    # Neighbours that the router moved to make room take their new routing.
    # Nets held as special in the scratch session keep the patched wiring.
    special_start = scratch.index("\nSPECIALNETS ")
    special_end = scratch.index("\nEND SPECIALNETS", special_start)
    held = {name.replace("\\", "") for name in
            re.findall(r"^\s*- (\S+)", scratch[special_start:special_end], re.M)}
    moved = []
    for name, (begin, finish, entry) in patched_nets.items():
        if name in classes or name not in scratch_nets or name in held:
            continue
        head, old_routing = split_routing(entry)
        _, new_routing = split_routing(scratch_nets[name][2])
        if " ".join(old_routing.split()) != " ".join(new_routing.split()):
            if not new_routing:
                sys.exit(f"splice: the router left neighbour {name} unrouted")
            moved.append(name)
            replacements.append((begin, finish, f"{head}\n      {new_routing} ;"))

    out = []
    position = 0
    for begin, finish, text in sorted(replacements):
        out.append(patched[position:begin])
        out.append(text)
        position = finish
    out.append(patched[position:])
    with open(arguments.out, "w") as spliced:
        spliced.write("".join(out))
    print(f"splice: {len(replacements)} nets spliced: {len(classes)} of the change "
          f"({sum(1 for k in classes.values() if k == 'branch')} as branches) and {len(moved)} neighbours moved")
    if moved:
        print("splice: moved " + " ".join(sorted(moved)))


if __name__ == "__main__":
    main()
