# ----------------------------------------------------------------------------
# paths_summary.py : stage counts, delays and skew of reported paths
# ----------------------------------------------------------------------------

import argparse
import re
import sys

HEADER = re.compile(r"^path (\d+)  slack (-?[\d.]+)  from (\S+)  to (\S+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner): (.*)$")
SKIPPED = re.compile(r"^(-+|Fanout\s+Cap.*|\s*\(.*\)\s*|Worst \d+ .*)$")
LABELS = ("clock ", "data arrival time", "data required time", "input external delay",
          "output external delay", "library setup time", "library hold time", "slack (", "max_delay", "min_delay")


class Unreadable(Exception):
    pass


def parse(path):
    paths = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or SKIPPED.match(line):
                continue
            header = HEADER.match(line)
            if header:
                current = {"rank": int(header[1]), "slack": float(header[2]), "from": header[3],
                           "to": header[4], "rows": [], "fields": {}}
                paths.append(current)
                continue
            if current is None:
                raise Unreadable(f"{path}:{number}: text before the first path: {line!r}")
            field = FIELD.match(line.strip())
            if field:
                current["fields"][field[1]] = field[2]
                continue
            words = line.split()
            count = 0
            while count < len(words) and count < 5 and NUMBER.match(words[count]):
                count += 1
            numbers = [float(word) for word in words[:count]]
            if words[count:count + 1] in (["^"], ["v"]):
                count += 1
            text = " ".join(words[count:])
            if not numbers or not text:
                raise Unreadable(f"{path}:{number}: unreadable line: {line!r}")
            entry = {"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None}
            pin = PIN.match(text)
            if text.endswith(" (in)") or text.endswith(" (out)"):
                entry.update(kind="port", pin=text.split()[0], cell="port")
            elif pin and len(numbers) in (3, 5):
                entry.update(kind="output" if len(numbers) == 5 else "input", pin=pin[1], cell=pin[2])
            elif text.startswith(LABELS) or text in ("clock uncertainty", "clock reconvergence pessimism"):
                entry.update(kind="label", text=text)
            else:
                raise Unreadable(f"{path}:{number}: unknown row: {line!r}")
            current["rows"].append(entry)
    if not paths:
        raise Unreadable(f"{path}: no paths")
    return paths


def label(rows, text, start=0):
    for index in range(start, len(rows)):
        if rows[index]["kind"] == "label" and rows[index]["text"].startswith(text):
            return index
    raise Unreadable(f"no '{text}' row")


def summarize(path):
    rows = path["rows"]
    for name in ("Startpoint", "Endpoint", "Path Group", "Path Type", "Mode", "Corner"):
        if name not in path["fields"]:
            raise Unreadable(f"path {path['rank']}: no {name} line")
    start_instance = path["from"].rsplit("/", 1)[0]
    end_instance = path["to"].rsplit("/", 1)[0]

    arrival = label(rows, "data arrival time")
    required = label(rows, "data required time", arrival + 1)
    slack = rows[label(rows, "slack (", required + 1)]["time"]
    if abs(slack - round(path["slack"], 1)) > 0.051:
        raise Unreadable(f"path {path['rank']}: report slack {slack} against {path['slack']:.1f} found")

    # Launch clock up to the register's clock pin or the port's reference pin
    # A path delay bound times the data alone, from zero
    try:
        launch_index = label(rows, "clock ")
    except Unreadable:
        launch_index = arrival
    launch_edge = rows[launch_index]["time"] if launch_index < arrival else 0.0
    data_start = None
    for index in range(arrival):
        row = rows[index]
        if row["kind"] == "label" and row["text"] == "input external delay":
            data_start = index
            break
        if row["kind"] == "output" and row["pin"].rsplit("/", 1)[0] == start_instance:
            data_start = index
            break
    if data_start is None:
        raise Unreadable(f"path {path['rank']}: no start of the data path")
    launch_clock = rows[data_start - 1]["time"] - launch_edge

    data = rows[data_start:arrival]
    cells = [row for row in data if row["kind"] == "output" and row["pin"].rsplit("/", 1)[0] != start_instance]
    wires = sum(row["delay"] for row in data if row["kind"] == "input")
    launch_delay = sum(row["delay"] for row in data[:1])
    data_delay = rows[arrival]["time"] - rows[data_start - 1]["time"]

    # A max_delay or min_delay bound has no capture clock
    try:
        capture_edge_index = label(rows, "clock ", arrival + 1)
    except Unreadable:
        capture_edge_index = label(rows, "max_delay" if path["fields"]["Path Type"] == "max" else "min_delay", arrival + 1)
    capture_edge = rows[capture_edge_index]["time"]
    capture_pin = None
    for index in range(capture_edge_index, required):
        row = rows[index]
        if row["kind"] == "input" and row["pin"].rsplit("/", 1)[0] == end_instance:
            capture_pin = index
    capture_clock = rows[capture_pin]["time"] - capture_edge if capture_pin is not None else None

    def adjustment(text):
        for row in rows[arrival + 1:required]:
            if row["kind"] == "label" and row["text"].startswith(text):
                return row["delay"]
        return 0.0

    largest = sorted(cells, key=lambda row: row["delay"], reverse=True)[:3]
    return {
        "rank": path["rank"], "slack": slack, "group": path["fields"]["Path Group"],
        "from": path["from"], "to": path["to"], "stages": len(cells),
        "launch_clock": launch_clock, "capture_clock": capture_clock,
        "start_delay": launch_delay if data and data[0]["kind"] == "output" else 0.0,
        "data_delay": data_delay, "wire_delay": wires,
        "cell_delay": sum(row["delay"] for row in cells),
        "uncertainty": adjustment("clock uncertainty"), "crpr": adjustment("clock reconvergence"),
        "check": adjustment("library "), "largest": largest,
        "mode": path["fields"]["Mode"], "corner": path["fields"]["Corner"], "type": path["fields"]["Path Type"],
    }


def write(report, summaries, out):
    first = summaries[0]
    out.write(f"{report}: mode {first['mode']}, scene {first['corner']}, {first['type']} paths (ps)\n\n")
    for item in summaries:
        skew = "n/a"
        if item["capture_clock"] is not None:
            raw = item["capture_clock"] - item["launch_clock"]
            skew = f"{raw:+.1f} ({raw + item['crpr']:+.1f} after CRPR)"
        capture = "n/a" if item["capture_clock"] is None else f"{item['capture_clock']:.1f}"
        out.write(f"  path {item['rank']}  slack {item['slack']:.1f}  group {item['group']}\n")
        out.write(f"    from     {item['from']}\n")
        out.write(f"    to       {item['to']}\n")
        out.write(f"    stages   {item['stages']} cells after the start point\n")
        out.write(f"    delays   start {item['start_delay']:.1f}, cells {item['cell_delay']:.1f}, "
                  f"wires {item['wire_delay']:.1f}, data path {item['data_delay']:.1f}\n")
        out.write(f"    clocks   launch {item['launch_clock']:.1f}, capture {capture}, skew {skew}, "
                  f"uncertainty {item['uncertainty']:.1f}, CRPR {item['crpr']:.1f}, "
                  f"library check {item['check']:.1f}\n")
        largest = ", ".join(f"{row['pin']} {row['cell']} {row['delay']:.1f}" for row in item["largest"])
        out.write(f"    largest  {largest or 'none'}\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        sections = [(report, [summarize(path) for path in parse(report)]) for report in arguments.reports]
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}")
        return 1
    with open(arguments.out, "w") as out:
        for report, summaries in sections:
            write(report, summaries, out)
    print(f"wrote {arguments.out}: {sum(len(items) for _, items in sections)} paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
