# ============================================================================
# sessions.py: results of the flat timing sessions
# ============================================================================

import csv
import os


class MeasureError(Exception):
    pass


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file, the session did not run")
    summary = {}
    with open(path) as file:
        for line in file:
            key, _, value = line.strip().partition(" ")
            if key:
                summary[key] = value.strip()
    if summary.get("complete") != "yes":
        raise MeasureError(f"{path}: the session stopped before its end")
    return summary


def read_table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise MeasureError(f"{where}: '{text}' is not a number") from None


def parse_sessions(arguments):
    """NAME=FOLDER pairs, in the order given."""
    sessions = []
    for argument in arguments:
        name, _, folder = argument.partition("=")
        if not folder:
            raise MeasureError(f"session '{argument}' is not NAME=FOLDER")
        sessions.append((name, folder))
    return sessions


def parasitics_note(summary, require_extracted):
    """What parasitics were read; fails where they must be extracted."""
    kind = summary.get("parasitics_kind", "")
    notes = {"extracted": "extracted SPEF",
             "estimated": "no extracted SPEF read, placement estimate",
             "none": "no SPEF read"}
    if kind not in notes:
        raise MeasureError(f"unknown parasitics '{kind}'")
    if require_extracted:
        if kind != "extracted":
            raise MeasureError(f"no extracted SPEF was read ({notes[kind]})")
        if summary.get("unannotated") != "0":
            raise MeasureError(f"{summary.get('unannotated')} loaded nets have no parasitics")
        if summary.get("unresolved") != "0":
            raise MeasureError(f"{summary.get('unresolved')} drivers without parasitics could not be looked up")
    return notes[kind]
