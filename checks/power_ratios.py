#!/usr/bin/env python3

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Power of the three activity runs and the ratios that the specification bounds.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "CELLS", "SRAMS"),
                        help="a run's standard-cell figures from the timer and its SRAM figures")
    parser.add_argument("--ratio", nargs=3, action="append", required=True, metavar=("RUN", "BASE", "MAX"),
                        help="bound on the standard-cell power of RUN over that of BASE")
    parser.add_argument("--min-annotated", type=float, required=True,
                        help="least share of the pins whose activity the dump must give")
    args = parser.parse_args()

    runs, faults = {}, []
    print(f"{'power at TT':12} {'cells mW':>9} {'SRAMs mW':>9} {'total mW':>9} {'banks on':>9} {'buffers on':>11} "
          f"{'cycles':>7} {'pins from dump':>15}")
    for name, cells_file, srams_file in args.run:
        with open(cells_file) as cells, open(srams_file) as srams:
            runs[name] = {**json.load(cells), "srams": json.load(srams)}
        run = runs[name]
        macros = run["srams"]["macros"].values()
        share = run["annotated"] / run["pins"]
        on = {kind: [macro["enabled"] for macro in macros if macro["kind"] == kind] for kind in ("bank", "buffer")}
        print(f"{name:12} {run['cells_mw']:9.2f} {run['srams']['mw']['total']:9.2f} "
              f"{run['cells_mw'] + run['srams']['mw']['total']:9.2f} "
              f"{100 * sum(on['bank']) / max(len(on['bank']), 1):8.1f}% "
              f"{100 * sum(on['buffer']) / max(len(on['buffer']), 1):10.1f}% "
              f"{run['srams']['cycles']:7d} {100 * share:14.1f}%")
        if share < args.min_annotated:
            faults.append(f"the dump of {name} gives the activity of {100 * share:.1f}% of the pins, "
                          f"under {100 * args.min_annotated:.0f}%")
    clocks = sorted({run["clocks"] for run in runs.values()})
    print(f"SRAMs and totals are estimates from the specification's SRAM figures; clocks {' and '.join(clocks)}")

    for name, base, most in args.ratio:
        cells = runs[name]["cells_mw"] / runs[base]["cells_mw"]
        total = (runs[name]["cells_mw"] + runs[name]["srams"]["mw"]["total"]) / \
            (runs[base]["cells_mw"] + runs[base]["srams"]["mw"]["total"])
        print(f"ratio {name}/{base}: standard cells {cells:.3f} (at most {float(most):.2f}), "
              f"with SRAMs {total:.3f} (estimate)")
        if cells > float(most):
            faults.append(f"{name}/{base} is {cells:.3f}, above {float(most):.2f}")

    for fault in faults:
        print(f"FAIL power ratios: {fault}")
    if faults:
        sys.exit(1)
    print("PASS power ratios")


if __name__ == "__main__":
    main()
