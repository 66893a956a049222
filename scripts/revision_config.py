"""Text edits shared by the generators of the revisions' sign-off configurations."""
import os

SIGNOFF = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
POWER_MARKER = "\n# POWER SOURCES"


def read_base(level):
    """The standard card's configuration of a level."""
    with open(os.path.join(SIGNOFF, f"{level}.toml")) as handle:
        return handle.read()


def replace_line(text, old, new, level):
    """Replaces a line that the level's configuration must hold, and fails where it does not."""
    if old not in text:
        raise ValueError(f"signoff/{level}.toml has no line {old}")
    return text.replace(old, new)


def with_table(text, table):
    """Puts the table's lines after the body and ahead of the generated power sources."""
    head, _, tail = text.partition(POWER_MARKER)
    body = head.rstrip("\n") + "\n\n" + "\n".join(table) + "\n"
    if tail:
        body += POWER_MARKER + tail
    return body
