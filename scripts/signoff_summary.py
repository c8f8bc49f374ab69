#!/usr/bin/env python3
"""Summary of one `make signoff` run.

Reads the steps folder that `make signoff` fills (NAME.status holds the exit
status and the seconds a step took, NAME.log its output), prints each step's
status, time and sign-off verdict, and the wall time since the run started.
Every expected step must have a status file; a missing one, an unreadable one
or a non-zero status fails the summary.
"""
import sys
import time
from pathlib import Path

LEVELS = ["kvb_slice", "kvb_centre", "kvb_top"]
SIGNED = ["kvb_slice_functional", "kvb_centre_functional", "kvb_top_functional"]
CHECKS = ["release-check", "released-top", "check-vt", "check-reset-x", "scan-shift", "flat-timing",
          "clock-relation", "floorplan-check"]
STEPS = ([f"layout-{level}" for level in LEVELS] + [f"functional-{level}" for level in LEVELS]
         + [f"signoff-{name}" for name in SIGNED]
         + ["handoff"] + [f"check-{check}" for check in CHECKS])


def verdict(log):
    """Last sign-off verdict line of a step's log, or an empty string."""
    if not log.exists():
        return ""
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if line.startswith(("SIGNOFF PASS", "SIGNOFF FAIL", "SIGNOFF OPEN"))]
    return lines[-1] if lines else ""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_summary.py STEPS_FOLDER")
    folder = Path(sys.argv[1])
    start_file = folder / "start"
    failed = []
    rows = []
    for step in STEPS:
        status_file = folder / f"{step}.status"
        try:
            status, seconds = status_file.read_text().split()
            status, seconds = int(status), int(seconds)
        except (OSError, ValueError):
            rows.append((step, "missing", "-", "no status: the step did not run or did not finish"))
            failed.append(step)
            continue
        note = verdict(folder / f"{step}.log")
        if step.startswith("signoff-") and not note:
            note = "no verdict line in its log"
            status = status or 1
        rows.append((step, "pass" if status == 0 else f"fail ({status})", f"{seconds / 60:.1f}", note))
        if status != 0:
            failed.append(step)
    lines = [f"{'step':28s} {'result':10s} {'min':>6s}  verdict"]
    lines += [f"{step:28s} {result:10s} {minutes:>6s}  {note}" for step, result, minutes, note in rows]
    try:
        wall = (time.time() - int(start_file.read_text().split()[0])) / 60
        lines.append(f"wall time: {wall:.1f} min")
    except (OSError, ValueError, IndexError):
        lines.append("wall time: unknown, no start time")
        failed.append("start")
    lines.append("signoff: PASS, every step passed" if not failed
                 else f"signoff: FAIL, {len(failed)} step(s) did not pass: {', '.join(failed)}")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
