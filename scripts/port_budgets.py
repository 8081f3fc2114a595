#!/usr/bin/env python3
"""Port budgets of one mode from signoff limits files, as a Tcl script for scripts/flat_timing.tcl."""

import sys
import tomllib


def as_list(value):
    return value if isinstance(value, list) else [value]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: port_budgets.py MODE FILE.toml [FILE.toml ...]")
    mode = sys.argv[1]
    entries = []
    clocks = []
    for path in sys.argv[2:]:
        with open(path, "rb") as file:
            timing = tomllib.load(file).get("timing", {})
        entries += timing.get("port", [])
        clocks += timing.get("clock", [])

    # The first clock entry of the mode gives the period and uncertainty in ps.
    clock = next((c for c in clocks if mode in c.get("modes", [mode])), None)
    if clock is None or "period_ns" not in clock or "uncertainty_ns" not in clock:
        sys.exit(f"port_budgets: no clock with a period and uncertainty for mode {mode}")
    period = 1000.0 * clock["period_ns"]
    hold_uncertainty, setup_uncertainty = (1000.0 * value for value in clock["uncertainty_ns"])

    lines = [
        f"set budget_period {period:.1f}",
        f"set budget_setup_uncertainty {setup_uncertainty:.1f}",
        f"set budget_hold_uncertainty {hold_uncertainty:.1f}",
        "set budget_entries {}",
    ]
    for entry in entries:
        if mode not in entry.get("modes", [mode]):
            continue
        for side in ("input", "output"):
            if f"{side}_ns" in entry:
                low, high = (1000.0 * value for value in entry[f"{side}_ns"])
            elif f"{side}_pct" in entry:
                low, high = (period * value / 100.0 for value in entry[f"{side}_pct"])
            else:
                continue
            names = " ".join(as_list(entry["name"]))
            lines.append(f"lappend budget_entries {{{side} {{{names}}} {low:.1f} {high:.1f}}}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
