#!/usr/bin/env python3
# ============================================================================
# gds_density.py
# Kit density rules on the final GDS
# ============================================================================

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                    "rule_decks", "density.drc")
gds = os.environ["GDS_INPUT"]
report_dir = os.environ["GDS_REPORT_DIR"]
threads = os.environ.get("GDS_THREADS", "4")
klayout = os.environ.get("KLAYOUT", "klayout")

os.makedirs(report_dir, exist_ok=True)
report = os.path.join(report_dir, "density.lyrdb")
log = os.path.join(report_dir, "density.log")
for path in (report, log):
    if os.path.exists(path):
        os.remove(path)

# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------
start = time.time()
run = subprocess.run([klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
                      "-rd", f"log={log}", "-rd", f"threads={threads}"],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
seconds = time.time() - start
with open(os.path.join(report_dir, "density_run.log"), "w") as output:
    output.write(run.stdout)
if run.returncode != 0:
    print(run.stdout[-3000:])
    sys.exit(f"Error: density deck stopped with code {run.returncode}")

# ----------------------------------------------------------------------------
# Densities and markers
# ----------------------------------------------------------------------------
# Without its closing line the deck did not finish, so the run counts as
# failed even when the report holds no marker.
if "completed in" not in run.stdout:
    sys.exit("Error: density deck did not finish")

chip = re.search(r"Using (\S+) \((\d+/\d+)\) for chip area: ([\d.]+)", run.stdout)
if chip:
    print(f"chip area from {chip.group(1)} {chip.group(2)}: {float(chip.group(3)):.0f} um2")
for match in re.finditer(r": (\S+)\s+Density % =\s*([\d.]+)%\s*(\[.*\])?", run.stdout):
    print(f"{match.group(1):10s} {float(match.group(2)):6.2f} %  {match.group(3) or ''}")

markers = Counter()
for item in ElementTree.parse(report).getroot().iter("item"):
    markers[item.findtext("category").strip("'")] += 1
for rule, count in sorted(markers.items()):
    print(f"violation {rule}: {count}")
print(f"density deck {seconds:.0f} s, {sum(markers.values())} markers")
if markers:
    sys.exit(1)
