#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
BLOCK = re.compile(r"(`timescale[^\n]*\n)?(`celldefine\s*\n)?\s*\b(module|primitive)\s+(\w+)(.*?)\bend\3\b"
                   r"(\s*`endcelldefine)?", re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop-delay", default="0.01", help="flop output delay in ns")
    args = parser.parse_args()

    files = sorted(Path(args.cells).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files or not (Path(args.cells) / "empty.v").exists():
        print(f"no cell models in {args.cells}")
        return 1

    primitives, modules = {}, {}
    # Tap, filler and decap cells have no ports
    for path in files + [Path(args.cells) / "empty.v"]:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(3), match.group(4)
            text = "`timescale 1ns/10ps\n" + match.group(0).lstrip().removeprefix(match.group(1) or "")
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                modules[name] = text

    # The kit's flops change their outputs in the same instant as the clock edge, and
    # behind a tree of zero-delay buffers a flop could then take the new value of the one
    # before it. Every flop output gets a small delay, so that a run never depends on the
    # order in which the simulator settles the clock tree.
    lines = list(primitives.values())
    delayed = 0
    for name, text in modules.items():
        if "altos_dff" in text:
            outputs = re.findall(r"\boutput\s+([^;]+);", text)
            names = {pin.strip() for group in outputs for pin in group.split(",")}
            for pin in names:
                text, count = re.subn(rf"\bbuf\s*\(\s*{pin}\s*,", f"buf #({args.flop_delay}) ({pin},", text)
                delayed += count
        for threshold in THRESHOLDS:
            lines.append(text.replace(name, name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"), 1))
    if delayed == 0:
        print("no flop output found to delay")
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n\n".join(lines) + "\n")
    print(f"{len(modules)} cells in {len(THRESHOLDS)} thresholds, {delayed} flop outputs delayed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
