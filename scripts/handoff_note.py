#!/usr/bin/env python3
# Hand-off note

import json
import subprocess
import sys
from pathlib import Path


def say(message):
    print(f"handoff_note: {message}", flush=True)


def main():
    if len(sys.argv) != 4:
        say("usage: handoff_note.py REPORT_JSON HANDOFF_DIR LEVEL")
        return 1
    report_path, handoff_dir, level = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not report_path.is_file():
        say(f"FAIL no sign-off report at {report_path}")
        return 1
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})

    # Require the figures that the note gives
    wanted = ["die_width_um", "die_height_um", "placed_cells", "utilisation_pct", "power_mw", "ir_drop_pct"]
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            wanted += [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
    if level.endswith("_eco"):
        wanted += ["cells_added", "cells_removed", "cells_resized", "eco_instance_change_pct"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        say(f"FAIL the sign-off report lacks {', '.join(missing)}")
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        say("FAIL git rev-parse could not name the commit")
        return 1

    lines = [
        f"Hand-off note, level {level}",
        "",
        f"Written at commit {commit.stdout.strip()}. Sign-off verdict of this build: {report.get('verdict')}.",
        f"Die {figures['die_width_um']:.2f} x {figures['die_height_um']:.2f} um, "
        f"{figures['placed_cells']} placed cells, {figures['utilisation_pct']:.1f}% utilization.",
        f"Power {figures['power_mw']:.2f} mW on the sign-off workload, static IR drop {figures['ir_drop_pct']:.2f}%.",
        "",
        "Worst slack (ps)      SS setup   SS hold   TT setup   TT hold   FF setup   FF hold",
    ]
    for mode in ("func", "shift"):
        row = f"{mode:<20}"
        for corner in ("SS", "TT", "FF"):
            for side in ("setup", "hold"):
                row += f"{1000 * figures[f'{side}_slack_{mode}_{corner}_ns']:>10.1f}"
        lines.append(row)
    lines += [
        "",
        "Slack on paths that touch the SRAMs rests on their typical-only timing views, and power and",
        "IR drop on the macros' stated power, so those figures are estimates.",
    ]
    if level.endswith("_eco"):
        lines += [
            "",
            f"ECO: {figures['cells_added']} cells added, {figures['cells_removed']} removed, "
            f"{figures['cells_resized']} resized, {figures['eco_instance_change_pct']:.3f}% of the instances.",
        ]

    # Give the share of rewired cells, which the frozen check does not count
    if level == "lsu_byte_eco":
        log = handoff_dir.parent / "logs" / "check_rewired.log"
        summary = [line for line in log.read_text().splitlines() if " changed, " in line] if log.is_file() else []
        if len(summary) != 1 or "check_rewired: PASS" not in log.read_text():
            say(f"FAIL no passing instance-change check in {log}")
            return 1
        lines.append("Metal-only change, rewired cells: " + summary[0].removeprefix("check_rewired: ") + ".")

    handoff_dir.mkdir(parents=True, exist_ok=True)
    note = handoff_dir / "NOTE.txt"
    note.write_text("\n".join(lines) + "\n")
    say(f"wrote {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
