#!/usr/bin/env python3
"""Places DRC markers of the top against the black boxes nested in its slices.

The top's DRC reads each slice's GDS, in which the register files
(fakeregfile_64x64) are empty cells: their M4 pins are only in their LEF.
The slice's own DRC takes them as their LEF pins, the top's does not, so the
slice's M4 via enclosures on those pins stand alone at the top. This script
reads the markers of one rule from a DRC marker list (lines "RULE x1 y1 x2 y2"
in um), maps each into the slice instance that holds it (from the top's DEF)
and reports how many lie on a nested black box's footprint (from the slice's
DEF and the black box's LEF size). Any marker elsewhere, a rule with no
marker, or an unreadable input is a MISS (exit 1).

    check_nested_blackbox_markers.py --markers violations.txt --rule M4.W.3 \
        --top-def tmc.def --slice-def tmc_slice.def --slice tmc_slice \
        --blackbox fakeregfile_64x64 --blackbox-size 8.36 28.0 [--margin 0.3]
"""
import argparse
import re
import sys

COMP = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, master):
    """Instances of one master: name, x, y (um) and orientation; the die."""
    units, die, insts = None, None, []
    with open(path) as fh:
        for line in fh:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                nums = [float(n) for n in re.findall(r"-?\d+", line)]
                die = nums[2:4]
            else:
                m = COMP.match(line)
                if m and m.group(2) == master:
                    insts.append((m.group(1), float(m.group(3)), float(m.group(4)), m.group(5)))
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return [(n, x / units, y / units, o) for n, x, y, o in insts], (die[0] / units, die[1] / units)


def to_local(x, y, inst, size):
    """Top coordinates into the slice's own, for N, FS, FN and S placements."""
    _, x0, y0, orient = inst
    w, h = size
    lx, ly = x - x0, y - y0
    if orient in ("FS", "S"):
        ly = h - ly
    if orient in ("FN", "S"):
        lx = w - lx
    return lx, ly


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--markers", required=True)
    ap.add_argument("--rule", required=True)
    ap.add_argument("--top-def", required=True)
    ap.add_argument("--slice-def", required=True)
    ap.add_argument("--slice", default="tmc_slice")
    ap.add_argument("--blackbox", default="fakeregfile_64x64")
    ap.add_argument("--blackbox-size", type=float, nargs=2, default=[8.36, 28.0])
    ap.add_argument("--margin", type=float, default=0.3, help="um around each footprint")
    args = ap.parse_args()

    try:
        slices, _ = read_def(args.top_def, args.slice)
        boxes, slice_size = read_def(args.slice_def, args.blackbox)
        with open(args.markers) as fh:
            lines = [l.split() for l in fh if l.split() and l.split()[0] == args.rule]
    except (OSError, ValueError) as exc:
        print(f"MISS {args.rule}: {exc}")
        return 1
    if not slices or not boxes:
        print(f"MISS {args.rule}: {len(slices)} {args.slice} instances, {len(boxes)} {args.blackbox} instances")
        return 1
    if not lines:
        print(f"MISS {args.rule}: no marker of the rule in {args.markers}")
        return 1

    bw, bh = args.blackbox_size
    m = args.margin
    inside, outside = 0, []
    for fields in lines:
        try:
            x1, y1, x2, y2 = (float(v) for v in fields[1:5])
        except ValueError:
            print(f"MISS {args.rule}: unparsed marker line: {' '.join(fields)}")
            return 1
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        hit = False
        for inst in slices:
            lx, ly = to_local(x, y, inst, slice_size)
            if not (0 <= lx <= slice_size[0] and 0 <= ly <= slice_size[1]):
                continue
            for _, bx, by, orient in boxes:
                w, h = (bh, bw) if orient in ("E", "W", "FE", "FW") else (bw, bh)
                if bx - m <= lx <= bx + w + m and by - m <= ly <= by + h + m:
                    hit = True
                    break
            break
        if hit:
            inside += 1
        else:
            outside.append(f"{x:.3f},{y:.3f}")
    total = len(lines)
    if outside:
        print(f"MISS {args.rule}: {len(outside)} of {total} markers lie off every {args.blackbox} "
              f"footprint in the {args.slice} instances: " + "; ".join(outside[:5]))
        return 1
    print(f"PASS {args.rule}: all {total} markers lie on the footprints of the {len(boxes)} {args.blackbox} "
          f"in each of the {len(slices)} {args.slice} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
