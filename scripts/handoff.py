#!/usr/bin/env python3
# Hand-off collection

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

SIDES = ("west", "east", "south", "north")


def digest(path):
    total = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def pin_rows(def_file):
    """Each pin of a DEF with its layer, side and location in um."""
    text = def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL no PINS section in {def_file}")
    rows = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name or not place:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        x, y = int(place.group(1)), int(place.group(2))
        gaps = (x - die[0], die[2] - x, y - die[1], die[3] - y)
        kind = use.group(1) if use else ""

        # Supply pins are straps across the block, not on one edge
        side = "grid" if kind in ("POWER", "GROUND") else SIDES[gaps.index(min(gaps))]
        rows.append((name.group(1).replace("\\", ""), direction.group(1) if direction else "",
                     kind, layer.group(1) if layer else "", side, x / units, y / units))
    return rows


def collect_level(args):
    name = f"{args.level}.{args.revision}" if args.revision else args.level
    views = [item.split("=", 1) for item in args.view]
    sources = [Path(path) for _, path in views] + ([args.pins_def] if args.pins_def else [])
    missing = [str(path) for path in sources if not path.is_file()]
    for path in missing:
        print(f"handoff: {name}: missing {path}")
    if missing:
        return 1

    out = args.out / (args.revision or "") / args.level
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    manifest = []

    # Copy the views
    for kind, path in views:
        source = Path(path)
        target = out / source.name
        if source.name in {"final.gds", "final.v", "final.spef", "final.def"}:
            target = out / f"{args.level}{source.suffix}"
        shutil.copyfile(source, target)
        manifest.append((kind, target))
        print(f"handoff: {name}: {kind} {target.name} from {source}")

    # Write the pin list
    if args.pins_def:
        rows = pin_rows(args.pins_def)
        pins = out / f"{args.level}_pins.csv"
        with pins.open("w") as stream:
            stream.write("pin,direction,use,layer,side,x_um,y_um\n")
            for row in sorted(rows):
                stream.write(",".join(str(value) for value in row) + "\n")
        sides = sorted({row[4] for row in rows} - {"grid"})
        manifest.append(("pins", pins))
        print(f"handoff: {name}: {len(rows)} pins, signal pins on the {', '.join(sides)} side")

    # Record what was handed over
    with (out / "MANIFEST").open("w") as stream:
        for kind, path in manifest:
            stream.write(f"{kind} {path.name} {path.stat().st_size} {digest(path)}\n")
    return 0


def items_naming(lines, phrase):
    """The list items of a section that name a phrase, each group under the
    paragraph that introduces its list."""
    paragraphs = [[]]
    for line in lines:
        if line.strip():
            paragraphs[-1].append(line)
        elif paragraphs[-1]:
            paragraphs.append([])
    kept = []
    intro = []
    for paragraph in paragraphs:
        if not paragraph or not paragraph[0].startswith("* "):
            intro = paragraph
            continue
        items = []
        for line in paragraph:
            if line.startswith("* "):
                items.append([])
            items[-1].append(line)
        named = [item for item in items if phrase in " ".join(" ".join(item).split())]
        if named:
            kept += intro + [""] + [line for item in named for line in item] + [""]
    return kept


def collect_readme(args):
    if not args.readme.is_file():
        print(f"handoff: missing {args.readme}")
        return 1
    lines = args.readme.read_text().splitlines()

    # Keep the title, the opening text and the named sections
    headings = [index for index in range(1, len(lines))
                if re.fullmatch(r"=+", lines[index]) and lines[index - 1].strip() and index > 2]
    starts = [index - 1 for index in headings]
    kept = lines[:starts[0]] if starts else lines

    # Leave out the picture, whose path holds only in the repository
    opening = []
    for line in kept:
        if line.startswith(".. image::") or (opening and opening[-1] is None and line.startswith("   ")):
            opening.append(None)
        else:
            opening.append(line)
    kept = [line for line in opening if line is not None]

    # Name the revision in the title
    if args.title:
        if len(kept) < 3 or not re.fullmatch(r"=+", kept[0]) or kept[2] != kept[0]:
            print(f"handoff: {args.readme} has no title to name the revision in")
            return 1
        title = f"{kept[1].strip()}, {args.title}"
        kept[0:3] = ["=" * len(title), title, "=" * len(title)]

    # Take the named sections whole, and from the others the list items that
    # name the phrase
    mentions = 0
    for position, start in enumerate(starts):
        end = starts[position + 1] if position + 1 < len(starts) else len(lines)
        if lines[start].strip() in args.section:
            kept += lines[start:end]
        elif args.mention:
            items = items_naming(lines[start + 2:end], args.mention)
            if items:
                kept += lines[start:start + 2] + [""] + items
                mentions += 1
    found = [name for name in args.section if name in {lines[start].strip() for start in starts}]
    if len(found) != len(args.section):
        print(f"handoff: {args.readme} lacks sections {sorted(set(args.section) - set(found))}")
        return 1
    if args.mention and not mentions:
        print(f"handoff: {args.readme} has no list item that names {args.mention}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "README.rst").write_text("\n".join(kept).rstrip() + "\n")
    print(f"handoff: {args.out / 'README.rst'} with {', '.join(found)}"
          + (f" and the items that name {args.mention}" if args.mention else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="copy one level's views and write its pin list")
    level.add_argument("--level", required=True)
    level.add_argument("--revision", help="later revision, collected into OUT/REVISION/LEVEL")
    level.add_argument("--out", required=True, type=Path)
    level.add_argument("--view", action="append", default=[], help="KIND=PATH")
    level.add_argument("--pins-def", type=Path)
    readme = commands.add_parser("readme", help="excerpt of the README")
    readme.add_argument("--readme", required=True, type=Path)
    readme.add_argument("--out", required=True, type=Path)
    readme.add_argument("--section", action="append", default=[])
    readme.add_argument("--title", help="revision, added to the title")
    readme.add_argument("--mention", help="take the list items that name this from the other sections")
    args = parser.parse_args()
    return collect_level(args) if args.command == "level" else collect_readme(args)


if __name__ == "__main__":
    sys.exit(main())
