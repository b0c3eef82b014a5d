#!/usr/bin/env python3
"""Drop-in check: a grade's abstract LEF against the released grade's.

    check_dropin.py --reference OLD.lef --lef NEW.lef [--macro NAME]

Antenna figures, OBS and PROPERTY statements follow the inside of the
layout and are not compared. Exits 0 only when every item passes.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STRAP_LAYER = "TopMetal1"
SUPPLY_USES = ("POWER", "GROUND")
# Coordinates are compared in integer units of 0.001 um
SCALE = 1000
TOLERANCE = 1
# Differences listed under a failing item
SHOWN = 5

MACRO_FIELDS = ("CLASS", "ORIGIN", "SYMMETRY", "FOREIGN", "SITE")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
              "TAPERRULE")
# Read and left out of the comparison
PIN_SKIPPED = ("PROPERTY",)
MACRO_SKIPPED = ("EEQ", "LEQ", "SOURCE", "FIXEDMASK", "PROPERTY", "POWER")

# Statements of the file's head, each up to its ";", and sections up to
# their END (a named one up to "END name")
HEAD_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                   "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "MAXVIASTACK", "FIXEDMASK"}
HEAD_SECTIONS = {"UNITS": "UNITS", "PROPERTYDEFINITIONS": "PROPERTYDEFINITIONS", "SPACING": "SPACING"}
HEAD_NAMED_SECTIONS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}


class LefError(Exception):
    pass


# Reading

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = []
        line = 1
        at = end = 0
        for match in TOKEN.finditer(text):
            line += text.count("\n", at, match.start())
            at = match.start()
            if text[end:at].strip():
                raise LefError(f"{path}:{line}: unreadable text {text[end:at].strip()[:20]!r}")
            end = match.end()
            if not match.group(0).startswith("#"):
                self.items.append((match.group(0), line))
        self.at = 0

    def where(self):
        """The line of the word read last."""
        line = self.items[min(max(self.at - 1, 0), len(self.items) - 1)][1] if self.items else 1
        return f"{self.path}:{line}"

    def error(self, message):
        return LefError(f"{self.where()}: {message}")

    def peek(self):
        """The next word as a keyword: keywords are read in any case."""
        return self.items[self.at][0].upper() if self.at < len(self.items) else None

    def take(self):
        if self.at >= len(self.items):
            raise LefError(f"{self.where()}: the file ends inside a statement or section")
        self.at += 1
        return self.items[self.at - 1][0]

    def statement(self):
        """Words up to the closing ';', which is consumed."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_to(self, *closing, keyword=False):
        """Past the next END followed by the words closing (keywords in any case)."""
        start = self.where()
        while self.at < len(self.items):
            word = self.take()
            if word.upper() == "END" and self.at + len(closing) <= len(self.items) and \
                    all((self.items[self.at + k][0].upper() if keyword else self.items[self.at + k][0]) == name
                        for k, name in enumerate(closing)):
                self.at += len(closing)
                return
        raise LefError(f"{start}: section without its END {' '.join(closing)}".rstrip())


def words_text(words):
    """Words joined, each number written in um to 0.001 um."""
    shown = []
    for word in words:
        try:
            shown.append(um(round(float(word) * SCALE)))
        except (ValueError, OverflowError):
            shown.append(word)
    return " ".join(shown)


def number(tokens, word):
    try:
        return round(float(word) * SCALE)
    except (ValueError, OverflowError):
        raise tokens.error(f"'{word}' is not a number") from None


def numbers(tokens, words, what):
    if not words:
        raise tokens.error(f"{what} without coordinates")
    return tuple(number(tokens, word) for word in words)


def read_port(tokens, pin):
    """Shapes of one PORT, up to its END: (layer, kind, coordinates)."""
    port = {"class": "", "shapes": []}
    layer = None
    width = None
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.take()
            return port
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in a PORT of PIN {pin}")
        keyword, args = words[0].upper(), words[1:]
        if keyword == "CLASS":
            port["class"] = " ".join(args)
        elif keyword == "LAYER":
            if not args:
                raise tokens.error(f"LAYER without a name in a PORT of PIN {pin}")
            layer = words_text(args)
            width = None
            # LAYER name [EXCEPTPGNET] [SPACING d | DESIGNRULEWIDTH d] [WIDTH w]
            options = [option.upper() for option in args[1:]]
            k = 0
            while k < len(options):
                if options[k] == "EXCEPTPGNET":
                    k += 1
                elif options[k] in ("SPACING", "DESIGNRULEWIDTH", "WIDTH") and k + 1 < len(options):
                    value = number(tokens, options[k + 1])
                    width = value if options[k] == "WIDTH" else width
                    k += 2
                else:
                    raise tokens.error(f"unparsed LAYER option {options[k]} in a PORT of PIN {pin}")
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            mask = ""
            if [arg.upper() for arg in args[:1]] == ["MASK"]:
                if len(args) < 2:
                    raise tokens.error(f"{keyword} MASK without a number in PIN {pin}")
                mask, args = f"MASK {args[1]}", args[2:]
            if [arg.upper() for arg in args[:1]] == ["ITERATE"]:
                raise tokens.error(f"{keyword} ITERATE in PIN {pin} is not read by this check")
            if keyword == "VIA":
                if len(args) != 3:
                    raise tokens.error(f"VIA in PIN {pin} is not 'VIA x y name'")
                shape = ("", "VIA " + args[2], numbers(tokens, args[:2], "VIA"))
            else:
                if layer is None:
                    raise tokens.error(f"{keyword} before any LAYER in PIN {pin}")
                values = numbers(tokens, args, keyword)
                if keyword == "RECT":
                    if len(values) != 4:
                        raise tokens.error(f"RECT in PIN {pin} without four coordinates")
                    x1, y1, x2, y2 = values
                    values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif len(values) % 2 or len(values) < (6 if keyword == "POLYGON" else 4):
                    raise tokens.error(f"{keyword} in PIN {pin} with a wrong count of coordinates")
                kind = keyword if keyword != "PATH" else f"PATH WIDTH {width}"
                shape = (layer, kind, values)
            if mask:
                shape = (shape[0], f"{shape[1]} {mask}", shape[2])
            port["shapes"].append(shape)
        else:
            raise tokens.error(f"unparsed statement {keyword} in a PORT of PIN {pin}")


def section_ends(tokens, kind, name):
    """Takes a named section's closing END NAME when it comes next."""
    word = tokens.peek()
    if word is None:
        raise tokens.error(f"{kind} {name} without its END")
    if word != "END":
        return False
    tokens.take()
    closing = tokens.take()
    if closing != name:
        raise tokens.error(f"{kind} {name} closed by END {closing}")
    return True


def read_pin(tokens, name):
    pin = {"fields": {}, "ports": []}
    while True:
        if section_ends(tokens, "PIN", name):
            pin["fields"].setdefault("USE", "SIGNAL")
            return pin
        word = tokens.peek()
        if word == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in PIN {name}")
        keyword = words[0].upper()
        if keyword in PIN_FIELDS:
            value = words_text(words[1:])
            if keyword in pin["fields"] and pin["fields"][keyword] != value:
                raise tokens.error(f"PIN {name} gives {keyword} twice")
            pin["fields"][keyword] = value
        elif keyword.startswith("ANTENNA") or keyword in PIN_SKIPPED:
            continue
        else:
            raise tokens.error(f"unparsed statement {keyword} in PIN {name}")


def read_macro(tokens, name):
    macro = {"name": name, "fields": {}, "pins": {}, "order": []}
    while True:
        if section_ends(tokens, "MACRO", name):
            return macro
        word = tokens.peek()
        if word == "PIN":
            tokens.take()
            pin = tokens.take()
            if pin in macro["pins"]:
                raise tokens.error(f"PIN {pin} given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            macro["order"].append(pin)
            continue
        if word in ("OBS", "DENSITY"):
            # Left out of the comparison: the inside of the layout
            tokens.take()
            tokens.skip_to()
            continue
        words = tokens.statement()
        if not words:
            raise tokens.error(f"empty statement in MACRO {name}")
        keyword = words[0].upper()
        if keyword == "SIZE":
            if len(words) != 4 or words[2].upper() != "BY":
                raise tokens.error("SIZE is not 'SIZE width BY height'")
            value = numbers(tokens, [words[1], words[3]], "SIZE")
            macro["fields"]["SIZE"] = value
        elif keyword == "ORIGIN":
            if len(words) != 3:
                raise tokens.error("ORIGIN is not 'ORIGIN x y'")
            macro["fields"]["ORIGIN"] = numbers(tokens, words[1:], "ORIGIN")
        elif keyword in ("CLASS", "SYMMETRY"):
            macro["fields"][keyword] = words_text(words[1:])
        elif keyword in ("FOREIGN", "SITE"):
            # Either may be given more than once
            macro["fields"].setdefault(keyword, [])
            macro["fields"][keyword].append(words_text(words[1:]))
        elif keyword in MACRO_SKIPPED:
            continue
        else:
            raise tokens.error(f"unparsed statement {keyword} in MACRO {name}")


def read_lef(path, wanted=None):
    """The one MACRO of the file, or the one named wanted."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: {error}") from None
    tokens = Tokens(text, path)
    macros = {}
    while tokens.peek() is not None:
        word = tokens.peek()
        if word == "MACRO":
            tokens.take()
            name = tokens.take()
            if name in macros:
                raise tokens.error(f"MACRO {name} given twice")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            tokens.take()
            if tokens.take().upper() != "LIBRARY":
                raise tokens.error("END outside of any section")
            break
        elif word in HEAD_SECTIONS:
            tokens.take()
            tokens.skip_to(HEAD_SECTIONS[word], keyword=True)
        elif word in HEAD_NAMED_SECTIONS:
            tokens.take()
            tokens.skip_to(tokens.take())
        elif word == "BEGINEXT":
            while tokens.take().upper() != "ENDEXT":
                pass
        elif word in HEAD_STATEMENTS or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise tokens.error(f"unknown statement {word}")
    if tokens.peek() is not None:
        raise tokens.error("text after END LIBRARY")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if wanted:
        if wanted not in macros:
            raise LefError(f"{path}: no MACRO {wanted} (has {', '.join(sorted(macros)[:5])})")
        return macros[wanted]
    if len(macros) > 1:
        raise LefError(f"{path}: {len(macros)} MACROs; name one with --macro")
    return next(iter(macros.values()))


# Comparing

def um(value):
    return f"{value / SCALE:.3f}"


def counted(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def against(new, old):
    """The new view's value, then the reference's."""
    return f"{new} (reference: {old})"


def show_shape(shape):
    layer, kind, values = shape
    return f"{layer + ' ' if layer else ''}{kind} ({' '.join(um(value) for value in values)})"


def shape_counter(pin):
    return Counter(shape for port in pin["ports"] for shape in port["shapes"])


def near(a, b):
    return a[0] == b[0] and a[1] == b[1] and len(a[2]) == len(b[2]) and \
        all(abs(x - y) <= TOLERANCE for x, y in zip(a[2], b[2]))


def unmatched(reference, new):
    """Shapes of each multiset without an equal one in the other, equal within TOLERANCE."""
    missing = list((reference - new).elements())
    extra = list((new - reference).elements())
    for shape in list(missing):
        for other in extra:
            if near(shape, other):
                missing.remove(shape)
                extra.remove(other)
                break
    return sorted(missing), sorted(extra)


def layers(shapes):
    return sorted({shape[0].split()[0] if shape[0] else shape[1] for shape in shapes})


def geometry_difference(reference, new):
    """What differs between two pins' ports, or None."""
    ours, theirs = shape_counter(new), shape_counter(reference)
    if not theirs:
        return "no port geometry in the reference"
    if not ours:
        return "no port geometry"
    missing, extra = unmatched(theirs, ours)
    if not missing and not extra:
        grouping = sorted((port["class"], sorted(port["shapes"])) for port in reference["ports"])
        ported = sorted((port["class"], sorted(port["shapes"])) for port in new["ports"])
        if len(grouping) != len(ported) or any(
                a[0] != b[0] or unmatched(Counter(a[1]), Counter(b[1])) != ([], [])
                for a, b in zip(grouping, ported)):
            return f"the same shapes in other PORTs or with another PORT CLASS: " \
                f"{against(counted(len(ported), 'PORT'), len(grouping))}"
        return None
    if layers(theirs.elements()) != layers(ours.elements()):
        return f"layers {against(', '.join(layers(ours.elements())), ', '.join(layers(theirs.elements())))}"
    if len(missing) == len(extra):
        shifts = set()
        for a, b in zip(missing, extra):
            if a[0] != b[0] or a[1] != b[1] or len(a[2]) != len(b[2]) or len(a[2]) % 2:
                shifts.add(None)
                continue
            dx = {y - x for x, y in zip(a[2][0::2], b[2][0::2])}
            dy = {y - x for x, y in zip(a[2][1::2], b[2][1::2])}
            shifts.add((dx.pop(), dy.pop()) if len(dx) == 1 and len(dy) == 1 else None)
        if len(shifts) == 1 and None not in shifts:
            dx, dy = shifts.pop()
            return f"moved by ({um(dx)}, {um(dy)}) um: {against(show_shape(extra[0]), show_shape(missing[0]))}"
    parts = []
    if missing:
        parts.append(f"{counted(len(missing), 'shape')} of the reference missing, first {show_shape(missing[0])}")
    if extra:
        parts.append(f"{counted(len(extra), 'shape')} not in the reference, first {show_shape(extra[0])}")
    return "; ".join(parts)


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, detail=""):
        """One line for the item, then its first differences."""
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {counted(len(problems), 'difference')}")
            for problem in problems[:SHOWN]:
                print(f"    {problem}")
            if len(problems) > SHOWN:
                print(f"    ... and {len(problems) - SHOWN} more")
        else:
            print(f"PASS {name}" + (f": {detail}" if detail else ""))

    def fail(self, name, detail):
        self.failed.append(name)
        print(f"FAIL {name}: {detail}")


def show_field(value):
    if value is None:
        return "absent"
    if isinstance(value, tuple):
        return " ".join(um(item) for item in value)
    if isinstance(value, list):
        return "; ".join(value)
    return value


def compare(report, reference, new):
    # The macro itself
    report.item("MACRO name", [] if reference["name"] == new["name"] else
                [against(new["name"], reference["name"])], new["name"])
    old_size, new_size = reference["fields"].get("SIZE"), new["fields"].get("SIZE")
    size_problems = []
    if old_size is None or new_size is None:
        size_problems.append(f"SIZE {against(show_field(new_size), show_field(old_size))}")
    elif any(abs(a - b) > TOLERANCE for a, b in zip(old_size, new_size)):
        size_problems.append(against(f"{um(new_size[0])} BY {um(new_size[1])}",
                                     f"{um(old_size[0])} BY {um(old_size[1])}"))
    report.item("SIZE", size_problems, f"{um(old_size[0])} BY {um(old_size[1])}" if old_size else "")
    for field in MACRO_FIELDS:
        old, ours = reference["fields"].get(field), new["fields"].get(field)
        if old is None and ours is None:
            print(f"PASS {field}: absent from both")
            continue
        if field == "ORIGIN":
            # An ORIGIN left out is 0 0
            same = all(abs(a - b) <= TOLERANCE for a, b in zip(old or (0, 0), ours or (0, 0)))
        else:
            same = old == ours
        report.item(field, [] if same else [against(show_field(ours), show_field(old))],
                    show_field(old))

    # Pin names
    old_pins, new_pins = reference["pins"], new["pins"]
    problems = [f"{name}: missing" for name in sorted(set(old_pins) - set(new_pins))]
    problems += [f"{name}: not in the reference" for name in sorted(set(new_pins) - set(old_pins))]
    report.item("PIN names", problems, f"{len(old_pins)} pins")
    common = [name for name in reference["order"] if name in new_pins]

    # Interface statements of each pin
    problems = []
    for name in common:
        for field in PIN_FIELDS:
            old, ours = old_pins[name]["fields"].get(field), new_pins[name]["fields"].get(field)
            if old != ours:
                problems.append(f"{name}: {field} {against(show_field(ours), show_field(old))}")
    report.item("PIN DIRECTION and USE", problems, f"{len(common)} pins")

    # Supply pins: USE POWER or GROUND in either view
    supplies = [name for name in common
                if {old_pins[name]["fields"]["USE"], new_pins[name]["fields"]["USE"]} & set(SUPPLY_USES)]
    supplies += [name for name in sorted(set(old_pins) - set(new_pins)) if old_pins[name]["fields"]["USE"]
                 in SUPPLY_USES]

    # Port geometry of the signal pins
    problems = []
    signals = [name for name in common if name not in supplies]
    for name in signals:
        difference = geometry_difference(old_pins[name], new_pins[name])
        if difference:
            problems.append(f"{name}: {difference}")
    report.item("PIN geometry", problems, f"{len(signals)} signal pins, every LAYER and RECT")

    # Supply straps
    problems = []
    for use in SUPPLY_USES:
        if not any(pin["fields"]["USE"] == use for pin in old_pins.values()):
            problems.append(f"no USE {use} pin in the reference")
        if not any(pin["fields"]["USE"] == use for pin in new_pins.values()):
            problems.append(f"no USE {use} pin")
    straps = 0
    for name in supplies:
        if name not in new_pins:
            problems.append(f"{name}: missing")
            continue
        for label, pin in (("", new_pins[name]), (" of the reference", old_pins[name])):
            off = sorted(shape for shape in shape_counter(pin).elements()
                         if shape[0].split()[:1] != [STRAP_LAYER] or not shape[1].startswith("RECT"))
            if off:
                problems.append(f"{name}: {counted(len(off), 'shape')}{label} not a RECT on {STRAP_LAYER}, "
                                f"first {show_shape(off[0])}")
        theirs, ours = shape_counter(old_pins[name]), shape_counter(new_pins[name])
        straps += sum(theirs.values())
        if not theirs:
            problems.append(f"{name}: no straps in the reference")
        missing, extra = unmatched(theirs, ours)
        if missing or extra:
            detail = f"{name}: {against(counted(sum(ours.values()), 'strap'), sum(theirs.values()))}"
            if missing:
                detail += f"; {len(missing)} of the reference missing, first {show_shape(missing[0])}"
            if extra:
                detail += f"; {len(extra)} not in the reference, first {show_shape(extra[0])}"
            problems.append(detail)
    report.item("supply pins", problems,
                f"{', '.join(supplies) or 'none'}: {straps} straps on {STRAP_LAYER}, equal to the reference's")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--reference", required=True, help="the released abstract LEF")
    parser.add_argument("--lef", required=True, help="the new grade's abstract LEF")
    parser.add_argument("--macro", help="the MACRO to compare, where a file holds several")
    args = parser.parse_args()

    report = Report()
    views = {}
    for label, path in (("reference", args.reference), ("new", args.lef)):
        try:
            views[label] = read_lef(path, args.macro)
        except LefError as error:
            report.fail(f"LEF readable ({label})", str(error))
            continue
        view = views[label]
        report.item(f"LEF readable ({label})", [], f"{path}: MACRO {view['name']}, {len(view['pins'])} pins")
    if len(views) == 2:
        compare(report, views["reference"], views["new"])
    print("NOTE antenna figures (ANTENNA* lines) and OBS are not compared: they follow the inside of the layout")
    count = len(report.failed)
    print("dropin: PASS" if not count else f"dropin: FAIL ({count} item{'s' if count != 1 else ''})")
    return 0 if not count else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check ran: {type(error).__name__}: {error}")
        print("dropin: FAIL (1 item)")
        sys.exit(1)
