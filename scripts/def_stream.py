# ============================================================================
# def_stream.py : DEF statements, read one at a time
# ============================================================================

SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS",
}


class DefError(Exception):
    pass


def _words(line):
    hash_at = line.find("#")
    if hash_at == 0 or (hash_at > 0 and line[hash_at - 1] in " \t"):
        line = line[:hash_at]
    return line.split()


def statements(path, wanted=()):
    """Yields (section, words) for each statement of the wanted sections, and
    ("HEADER", words) for each statement outside a section. A file that ends
    inside a statement or a section, or without END DESIGN, raises DefError."""
    section = None
    pending = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = _words(line)
            if not words:
                continue
            if ended:
                raise DefError(f"{path}:{number}: text after END DESIGN")

            # Section bounds
            if section is None and not pending and words[0] in SECTIONS:
                section = words[0]
                continue
            if section is not None and not pending and words[0] == "END":
                if len(words) < 2 or words[1] != section:
                    raise DefError(f"{path}:{number}: END {' '.join(words[1:2])} inside {section}")
                section = None
                continue
            if section is None and not pending and words[:2] == ["END", "DESIGN"]:
                ended = True
                continue

            # Statements of a skipped section are passed over line by line
            if section is not None and section not in wanted:
                continue
            if not pending and section not in (None, "PROPERTYDEFINITIONS") and words[0] != "-":
                raise DefError(f"{path}:{number}: statement in {section} does not start with '-'")
            for word in words:
                if word == ";":
                    yield (section or "HEADER", pending)
                    pending = []
                else:
                    pending.append(word)

    if pending or section is not None:
        raise DefError(f"{path}: ends inside {section or 'a statement'}")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")


def connections(words):
    """The (instance, pin) pairs of a NETS statement, up to its first '+'."""
    pairs = []
    at = 2
    while at < len(words) and words[at] == "(":
        if at + 3 >= len(words) or words[at + 3] != ")":
            raise DefError(f"net {words[1]}: connection not read at word {at}")
        pairs.append((words[at + 1], words[at + 2]))
        at += 4
    if at < len(words) and words[at] != "+":
        raise DefError(f"net {words[1]}: '{words[at]}' after its connections")
    return pairs, at
