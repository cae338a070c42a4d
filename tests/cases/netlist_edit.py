# ----------------------------------------------------------------------------
# netlist_edit.py : pin connections of one instance, as text
# ----------------------------------------------------------------------------

import re


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    escaped = re.escape("\\" + instance) + r"\s"
    plain = r"(?<![\w\\$.])" + re.escape(instance) + r"\s"
    pattern = escaped if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else plain
    matches = [match for match in re.finditer(r"^\s*\S+\s+" + pattern + r"\s*\(", text, re.MULTILINE)]
    if len(matches) != 1:
        raise SystemExit(f"{len(matches)} statements for instance {instance}, one expected")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    return start, end


def connection(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.compile(r"\." + pin + r"\((.*?)\)\s*[,)]", re.DOTALL).search(text, start, end + 1)
    if match is None:
        raise SystemExit(f"{instance} has no pin {pin}")
    return match.start(1), match.end(1), match.group(1)


def reconnect(text, changes):
    """Applies (instance, pin, new text) changes, from the end of the file back."""
    edits = []
    for instance, pin, value in changes:
        start, end, _ = connection(text, instance, pin)
        edits.append((start, end, value))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text
