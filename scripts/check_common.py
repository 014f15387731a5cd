import os
import re
import signal
import sys


class CheckFailure(Exception):
    pass


def run(name, main, timeout=900):

    def expire(signum, frame):
        raise CheckFailure(f"time-out after {timeout} s")

    signal.signal(signal.SIGALRM, expire)
    signal.alarm(timeout)
    try:
        passed, summary, table = main()
    except CheckFailure as error:
        print(f"{name}: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"{name}: FAIL (crash: {type(error).__name__}: {error})")
        sys.exit(1)
    finally:
        signal.alarm(0)
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({summary})")
    print_table(table)
    sys.exit(0 if passed else 1)


def print_table(rows):
    cells = [row for row in rows if not isinstance(row, str)]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(cells[0]))] if cells else []
    for row in rows:
        if isinstance(row, str):
            print(row)
        else:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CheckFailure(f"missing file {path}")
    if os.path.getsize(path) == 0:
        raise CheckFailure(f"empty file {path}")
    return path


def def_statements(path):
    # (section, tokens) of each statement, section None at the top level
    sections = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS",
                "NONDEFAULTRULES", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "SLOTS")
    section = None
    statement = []
    with open(need_file(path)) as handle:
        for line in handle:
            for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                if token != ";":
                    statement.append(token)
                    continue
                if section is None and len(statement) == 2 and statement[0] in sections:
                    section = statement[0]
                elif section is None and len(statement) == 3 and statement[0] == "PROPERTYDEFINITIONS":
                    section = statement[0]
                else:
                    yield section, statement
                statement = []
            if statement == ["END", section]:
                section = None
                statement = []
    if statement != ["END", "DESIGN"]:
        raise CheckFailure(f"{path}: no END DESIGN after {' '.join(statement)[:80]}")
    if section is not None:
        raise CheckFailure(f"{path}: section {section} has no END")


def lef_layers(path):
    layers = {}
    current = None
    table = None
    with open(need_file(path)) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            words = text.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1], "spacing_table": []}
                continue
            if current is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                layers[current["name"]] = current
                current = None
                table = None
                continue
            keyword = words[0]
            if keyword in ("TYPE", "DIRECTION"):
                current.setdefault(keyword.lower(), words[1])
            elif keyword in ("PITCH", "WIDTH", "OFFSET") and len(words) >= 2 and table is None:
                current.setdefault(keyword.lower(), float(words[1]))
            elif keyword == "SPACING" and len(words) == 3:
                current.setdefault("spacing", float(words[1]))
            elif keyword == "SPACINGTABLE":
                table = []
            elif table is not None and keyword == "WIDTH":
                table.append((float(words[1]), float(words[2])))
                if words[-1] == ";":
                    current["spacing_table"] = table
                    table = None
    return layers


def spacing_for(layer, width):
    spacing = layer.get("spacing", 0.0)
    for least_width, table_spacing in layer["spacing_table"]:
        if width >= least_width - 1e-9:
            spacing = max(spacing, table_spacing)
    return spacing
