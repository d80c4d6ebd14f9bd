#!/usr/bin/env python3
# ==============================================================================
#  cell_models.py               kit cell models for every threshold flavour
# ==============================================================================

import argparse
import pathlib
import sys

# The kit ships models of the RVT cells only. The other flavours have the same
# functions and pins, so their models are copies under the flavour's suffix.
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        print(f"FAIL cell models: kit files missing in {kit} {missing}")
        return 1

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sources:
        text = source.read_text()
        for flavour in FLAVOURS:
            name = source.name.replace("RVT", f"{flavour}VT").replace("empty", f"empty_{flavour}")
            target = out / name
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)

    (out / "cells.f").write_text("".join(f"-v {path}\n" for path in written))
    print(f"cell models: {len(written)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
