#!/usr/bin/env python3
# ==============================================================================
# spef_keep.py : the start's parasitics without the nets that the ECO changed
# ==============================================================================
#
# Usage: eco/spef_keep.py START_SPEF NETS_FILE OUT_SPEF
#
# Writes START_SPEF without the *D_NET sections of the nets listed in
# NETS_FILE (one name a line, '#' comments), so that a timing session can
# read the routed parasitics of every unchanged net over the estimates of
# global routing. Fails on a file that is not SPEF or on a listed start net
# that it does not find with another listed net.

import re
import sys


def fail(message):
    sys.exit(f"spef_keep: {message}")


if len(sys.argv) != 4:
    fail("usage: spef_keep.py START_SPEF NETS_FILE OUT_SPEF")
spef_path, nets_path, out_path = sys.argv[1:]

with open(nets_path) as handle:
    listed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not listed:
    fail(f"{nets_path} lists no net")

with open(spef_path) as handle:
    text = handle.read()
if not text.startswith("*SPEF"):
    fail(f"{spef_path} is not SPEF")
map_start = text.find("*NAME_MAP")
first_net = text.find("\n*D_NET ")
if map_start < 0 or first_net < 0:
    fail(f"{spef_path} has no name map or no *D_NET section")

names = {}
for index, name in re.findall(r"^\*(\d+) (\S+)$", text[map_start:first_net], re.M):
    names["*" + index] = name.replace("\\", "")

head = text[:first_net + 1]
sections = text[first_net + 1:].split("\n*END\n")
kept = []
dropped = set()
for section in sections:
    section = section.strip("\n")
    if not section:
        continue
    match = re.match(r"\*D_NET (\S+) ", section)
    if match is None:
        fail(f"unparsed section in {spef_path}: {section[:80]!r}")
    name = names.get(match.group(1), match.group(1).replace("\\", ""))
    if name in listed:
        dropped.add(name)
        continue
    kept.append(section)

with open(out_path, "w") as handle:
    handle.write(head)
    for section in kept:
        handle.write("\n" + section + "\n*END\n")
print(f"spef_keep: kept {len(kept)} nets, dropped {len(dropped)} of {len(listed)} listed "
      f"(the others are new)")
