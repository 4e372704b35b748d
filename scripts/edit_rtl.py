#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: edit_rtl.py EDIT.json SOURCE_DIR COPY_DIR")
    edit_path, source, copy = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    description = json.loads(edit_path.read_text())
    edits = description.get("edits", [])
    if not edits:
        sys.exit(f"edit_rtl: {edit_path} holds no edit")

    texts = {}
    for number, edit in enumerate(edits, 1):
        name = edit["file"]
        if name not in texts:
            path = source / name
            if not path.is_file():
                sys.exit(f"edit_rtl: {edit_path} edit {number}: no file {path}")
            texts[name] = path.read_text()
        # each text must stand exactly once, after the edits before it
        count = texts[name].count(edit["old"])
        if count != 1:
            sys.exit(f"edit_rtl: {edit_path} edit {number}: {edit['old']!r} occurs {count} times "
                     f"in {name}, not exactly once")
        texts[name] = texts[name].replace(edit["old"], edit["new"])

    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    for name, text in texts.items():
        (copy / name).write_text(text)
    print(f"edit_rtl: {description.get('change', edit_path.stem)}")
    for edit in edits:
        print(f"edit_rtl: {edit['file']}: {edit['old']!r} -> {edit['new']!r}")


if __name__ == "__main__":
    main()
