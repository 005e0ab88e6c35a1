#!/usr/bin/env python3
# ==============================================================================
# stage_figures.py
# Machine and a few figures of each flow stage
# ==============================================================================
"""Print the machine (processor and cores) and a few figures of each stage
log of a flow build, for a run record, so that a rebuild elsewhere can be
compared stage by stage. A stage log that exists but lacks a figure fails."""

import argparse
import os
import re
import subprocess
import sys

# stage: (figure, pattern, which match or "sum"); synthesis is read from its
# statistics report
LOGS = {"1_synth": "orfs/reports/ihp-sg13g2/mannar_dif/base/synth_stat.txt"}
FIGURES = {
    "1_synth": [("cells", r"^\s+(\d+)\s+\S+\s+cells$", 0)],
    "3_1_global": [("placement area (um2)", r"Final placement area: ([\d.]+)", -1)],
    "3_3_spares": [("spare groups", r"^SPARES (\d+) groups", -1), ("spare cells", r"^SPARES \d+ groups, (\d+) cells", -1)],
    "3_4_place": [("legalized HPWL (um)", r"legalized HPWL\s+([\d.]+) u", -1)],
    "4_1_cts": [("legalized HPWL (um)", r"legalized HPWL\s+([\d.]+) u", -1)],
    "4_2_repair": [("hold buffers", r"Inserted (\d+) hold buffers", -1),
                   ("legalized HPWL (um)", r"legalized HPWL\s+([\d.]+) u", -1)],
    "5_1_grt": [("hold buffers", r"Inserted (\d+) hold buffers", -1),
                ("legalized HPWL (um)", r"legalized HPWL\s+([\d.]+) u", -1)],
    "5_2_antenna": [("diodes", r"Inserted (\d+) diodes", "sum")],
    "5_3_route": [("vias", r"Total number of vias = (\d+)", -1),
                  ("violations", r"^ROUTE detailed routing violations: (\d+)", -1)],
}


def machine():
    try:
        text = subprocess.run(["lscpu"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        return f"unknown ({error})"
    model = re.search(r"^Model name:\s+(.+)$", text, re.M)
    cores = re.search(r"^CPU\(s\):\s+(\d+)$", text, re.M)
    return f"{model.group(1) if model else 'unknown'}, {cores.group(1) if cores else '?'} cores"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flow", help="flow build folder with the stage logs")
    arguments = parser.parse_args()

    print(f"MACHINE {machine()}")
    failures = 0
    for stage, figures in FIGURES.items():
        path = os.path.join(arguments.build, LOGS.get(stage, f"{stage}.log"))
        if not os.path.isfile(path):
            print(f"STAGE {stage:<12} not run")
            continue
        with open(path, errors="replace") as handle:
            text = handle.read()
        values = []
        for name, pattern, which in figures:
            found = re.findall(pattern, text, re.M)
            if not found and which == "sum" and re.search(r"ANT-0002\] Found 0 net violations", text):
                found = ["0"]
            if not found:
                print(f"FAIL {stage}: no figure '{name}' in {path}")
                failures += 1
                continue
            value = sum(int(item) for item in found) if which == "sum" else found[which]
            values.append(f"{name} {value}")
        print(f"STAGE {stage:<12} " + ", ".join(values))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
