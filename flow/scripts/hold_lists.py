"""Reader of the hold-cell lists that hold_cells.tcl writes, one a stage."""
from pathlib import Path


class ListError(Exception):
    pass


def read_list(path):
    """The stage of one list and its sections, each a command with its cells as (name, master)."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ListError(f"hold-cell list {path} is missing or empty")
    sections = []
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition("\t")
        bad = ListError(f"{path} line {number} can't be read: {line[:80]!r}")
        if section is None:
            if key != "stage" or not value:
                raise bad
            section = {"stage": value, "command": None, "cells": []}
        elif section["command"] is None:
            if key != "command" or not value:
                raise bad
            section["command"] = value
        elif key == "inserted":
            if not value.isdigit() or int(value) != len(section["cells"]):
                raise ListError(f"{path} line {number}: {value} inserted, but the section lists {len(section['cells'])}")
            sections.append(section)
            section = None
        elif key and value and "\t" not in value:
            section["cells"].append((key, value))
        else:
            raise bad
    if section is not None:
        raise ListError(f"{path} ends inside a section of {section['stage']} (no closing 'inserted' line)")
    if not sections:
        raise ListError(f"{path} holds no section")
    stages = sorted({section["stage"] for section in sections})
    if len(stages) != 1:
        raise ListError(f"{path} names several stages: {', '.join(stages)}")
    return stages[0], [(section["command"], section["cells"]) for section in sections]


def read_lists(paths):
    """Every listed cell by name, as (stage, master at insertion), and each list as (path, stage, sections)."""
    cells = {}
    lists = []
    for path in paths:
        stage, sections = read_list(path)
        if any(stage == other for _, other, _ in lists):
            raise ListError(f"two lists of stage {stage}")
        for _, members in sections:
            for name, master in members:
                if name in cells:
                    raise ListError(f"{name} is listed twice, by {cells[name][0]} and by {stage}")
                cells[name] = (stage, master)
        lists.append((Path(path), stage, sections))
    return cells, lists
