#!/usr/bin/env python3
"""Planted fault table"""

import argparse
import difflib
import glob
import hashlib
import io
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
import tokenize
from collections import Counter
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

SCRIPT_ROOT = Path(__file__).resolve().parent.parent
TABLE_NAME = Path("tests") / "mutants.tsv"
WORK_NAME = Path("build") / "mutants"
COLUMNS = ["id", "file", "anchor", "context", "operator", "occurrence", "check", "status", "note"]
TABLE_HEADER = [
    "# Planted fault table of scripts/mutants.py. Its draw command appends the rows, and no row is",
    "# removed. Its run command sets status and note. Status equivalent is set by hand, with a note.",
]

# Statuses
RUNNABLE = {"listed", "caught", "MISSED", "error", "lost"}
OUT_OF_RUN = {"equivalent", "unbuildable", "deleted"}
STATUSES = RUNNABLE | OUT_OF_RUN

# Untracked files that the mutant copies carry as well
UNTRACKED_AREAS = ["rtl", "tb", "sim", "tests", "model", "flow", "scripts", "constraints", "Makefile"]

# Relocation thresholds
CONTEXT_WEIGHT = 0.3
ACCEPT_SCORE = 1.5
SIMILARITY_FLOOR = 0.3
SCORE_MARGIN = 0.1

# Build error markers, by check command
# A failing check whose output matches a marker of its command marks the row unbuildable. Any
# other failure counts as a catch.
BUILD_MARKERS = [
    (r"(^|[\s/])tb/top/run\.sh\b", r"^build: \S+ variant \S+ failed$"),
    (r"(^|[\s/])tb/unit/[\w.-]+/run\.sh\b", r"^FAIL .*: (Verilator|Icarus) build failed"),
    (r"(^|[\s/])tb/unit/[\w.-]+/run\.sh\b", r"^%Error: Exiting due to \d+ error"),
    (r"(^|[\s/])flow/synth\.sh\b", r"^ERROR: "),
    (r"", r"^mutant build error\b"),
]

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_IODB = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"


class ToolError(Exception):
    pass


def say(message):
    print(message, flush=True)


# Table

def escape(text):
    return (text.replace("\\", "\\\\").replace("\t", "\\t")
            .replace("\n", "\\n").replace("\r", "\\r"))


def unescape(text):
    out = []
    i = 0
    while i < len(text):
        c = text[i]
        if c == "\\" and i + 1 < len(text):
            following = text[i + 1]
            out.append({"\\": "\\", "t": "\t", "n": "\n", "r": "\r"}.get(following, "\\" + following))
            i += 2
        else:
            out.append(c)
            i += 1
    return "".join(out)


class Row:
    def __init__(self, fields, raw=None):
        self.fields = dict(zip(COLUMNS, fields))
        self.raw = raw or [escape(value) for value in fields]

    def __getattr__(self, name):
        fields = self.__dict__.get("fields", {})
        if name in fields:
            return fields[name]
        raise AttributeError(name)

    @property
    def number(self):
        return int(self.fields["id"])

    @property
    def occurrence_index(self):
        return int(self.fields["occurrence"])

    def set(self, status, note=None):
        self.fields["status"] = status
        self.raw[COLUMNS.index("status")] = escape(status)
        if note is not None:
            self.fields["note"] = note
            self.raw[COLUMNS.index("note")] = escape(note)

    def line(self):
        return "\t".join(self.raw)


class Table:
    def __init__(self, path):
        self.path = path
        self.lines = TABLE_HEADER + ["\t".join(COLUMNS)]
        self.rows = []
        if path.exists():
            self.read()

    def read(self):
        text = self.path.read_text(encoding="utf-8")
        if text.endswith("\n"):
            text = text[:-1]
        self.lines = []
        header_seen = False
        seen = set()
        for number, line in enumerate(text.split("\n"), 1):
            if line == "" or line.startswith("#"):
                self.lines.append(line)
                continue
            raw = line.split("\t")
            if not header_seen:
                if raw != COLUMNS:
                    raise ToolError(f"{self.path}:{number}: header must be the columns "
                                    f"{' '.join(COLUMNS)}")
                header_seen = True
                self.lines.append(line)
                continue
            if len(raw) != len(COLUMNS):
                raise ToolError(f"{self.path}:{number}: {len(raw)} fields, expected {len(COLUMNS)}")
            row = Row([unescape(value) for value in raw], raw)
            if not re.fullmatch(r"[1-9]\d*", row.id):
                raise ToolError(f"{self.path}:{number}: id {row.id!r} is not a positive integer")
            if row.number in seen:
                raise ToolError(f"{self.path}:{number}: id {row.id} appears twice")
            seen.add(row.number)
            if row.operator not in OPERATOR_KIND:
                raise ToolError(f"{self.path}:{number}: unknown operator {row.operator!r}")
            if not re.fullmatch(r"\d+", row.occurrence):
                raise ToolError(f"{self.path}:{number}: occurrence {row.occurrence!r} is not an integer")
            if row.status not in STATUSES:
                raise ToolError(f"{self.path}:{number}: unknown status {row.status!r}")
            if row.status == "equivalent" and not row.note.strip():
                raise ToolError(f"{self.path}:{number}: row {row.id} is equivalent without a note")
            if not row.check.strip():
                raise ToolError(f"{self.path}:{number}: row {row.id} has no check command")
            if not re.fullmatch(r"[0-9a-f-]{4}\.[0-9a-f-]{4}/[0-9a-f-]{4}\.[0-9a-f-]{4}", row.context):
                raise ToolError(f"{self.path}:{number}: context {row.context!r} is not a fingerprint")
            self.rows.append(row)
            self.lines.append(row)
        if not header_seen:
            raise ToolError(f"{self.path}: no header line")

    def add(self, row):
        self.rows.append(row)
        self.lines.append(row)

    def write(self):
        lines = [item if isinstance(item, str) else item.line() for item in self.lines]
        temporary = self.path.with_name(self.path.name + ".tmp")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        temporary.write_text("\n".join(lines) + "\n", encoding="utf-8")
        os.replace(temporary, self.path)

    def row(self, number):
        for row in self.rows:
            if row.number == number:
                return row
        raise ToolError(f"no row {number} in {self.path}")

    def next_id(self):
        return max((row.number for row in self.rows), default=0) + 1


# Source files

def file_kind(rel):
    name = Path(rel).name
    suffix = Path(rel).suffix.lower()
    if suffix in (".sv", ".svh", ".v", ".vh"):
        return "sv"
    if suffix == ".lpf":
        return "lpf"
    if suffix in (".sh", ".bash", ".mk", ".tcl", ".ys") or name in ("Makefile", "makefile", "GNUmakefile"):
        return "flow"
    if suffix == ".py":
        return "py"
    return None


def normalize(text):
    return " ".join(text.split())


def line_hash(text):
    return hashlib.sha1(normalize(text).encode("utf-8")).hexdigest()[:4]


class Source:
    def __init__(self, root, rel):
        self.rel = rel
        self.path = root / rel
        self.kind = file_kind(rel)
        if self.kind is None:
            raise ToolError(f"{rel}: no operators for this kind of file")
        try:
            text = self.path.read_text(encoding="utf-8")
        except UnicodeDecodeError as error:
            raise ToolError(f"{rel}: not UTF-8 text ({error})")
        self.raw_lines = text.split("\n")
        self.lines = [line[:-1] if line.endswith("\r") else line for line in self.raw_lines]
        self.nonblank = [i for i, line in enumerate(self.lines) if line.strip()]
        self.position = {index: k for k, index in enumerate(self.nonblank)}
        self.hashes = [line_hash(line) for line in self.lines]
        self.cache = {}
        masks = {"sv": mask_sv, "lpf": mask_lpf, "flow": mask_flow, "py": self.mask_python}
        self.masked = masks[self.kind](self.lines)
        self.shell_state = None

    def mask_python(self, lines):
        # Keep operators, names and numbers of each line, split by line
        chars = [list(line) for line in lines]
        tokens = {}
        kept = (tokenize.OP, tokenize.NAME, tokenize.NUMBER)
        text = "\n".join(lines) + "\n"

        # Treat an f-string as one string, since Python 3.12 and later tokenize its fields
        fstring_start = getattr(tokenize, "FSTRING_START", None)
        fstring_end = getattr(tokenize, "FSTRING_END", None)
        opened = []
        try:
            for token in tokenize.generate_tokens(io.StringIO(text).readline):
                (first, start), (last, end) = token.start, token.end
                if fstring_start is not None and token.type == fstring_start:
                    opened.append(token.start)
                    continue
                if opened and token.type == fstring_end:
                    (first, start) = opened.pop()
                    if opened:
                        continue
                elif opened:
                    continue
                if token.type in kept and first == last:
                    tokens.setdefault(first - 1, []).append((token.type, token.string, start, end))
                elif token.type in (tokenize.STRING, tokenize.COMMENT, fstring_end):
                    for row in range(first - 1, min(last, len(lines))):
                        blank(chars[row], start if row == first - 1 else 0,
                              end if row == last - 1 else len(chars[row]))
        except (tokenize.TokenError, SyntaxError) as error:
            raise ToolError(f"{self.rel}: Python that does not tokenize ({error})")
        self.cache["python"] = tokens
        return ["".join(line) for line in chars]

    def context(self, index):
        # Take two non-blank lines each side, blank lines and indentation ignored
        k = self.position.get(index)
        if k is None:
            return "----.----/----.----"
        before = [self.hashes[i] for i in self.nonblank[max(0, k - 2):k]]
        after = [self.hashes[i] for i in self.nonblank[k + 1:k + 3]]
        before = ["----"] * (2 - len(before)) + before
        after = after + ["----"] * (2 - len(after))
        return f"{before[0]}.{before[1]}/{after[0]}.{after[1]}"

    def faults(self, operator, index):
        key = (operator, index)
        if key not in self.cache:
            if OPERATOR_KIND[operator] != self.kind:
                self.cache[key] = []
            else:
                found = OPERATOR_SITES[operator](self, index)
                # Drop sites that change nothing
                self.cache[key] = [edits for edits in found if self.apply(edits) != self.lines]
        return self.cache[key]

    def operators(self, index):
        return {name: len(self.faults(name, index)) for name in OPERATORS[self.kind]
                if self.faults(name, index)}

    def apply(self, edits):
        lines = list(self.lines)
        for index, start, end, text in sorted(edits, key=lambda edit: (edit[0], -edit[1])):
            lines[index] = lines[index][:start] + text + lines[index][end:]
        return lines

    def mutated_text(self, edits):
        lines = self.apply(edits)
        raw = [line + ("\r" if original.endswith("\r") else "")
               for line, original in zip(lines, self.raw_lines)]
        return "\n".join(raw)


# Masks: comments and strings blanked, columns kept

def blank(chars, start, end):
    for i in range(start, min(end, len(chars))):
        chars[i] = " "


def mask_sv(lines):
    out = []
    in_block = False
    in_define = False
    directives = ("define", "include", "timescale", "ifdef", "ifndef", "else", "elsif", "endif",
                  "undef", "default_nettype", "resetall", "celldefine", "endcelldefine", "line", "pragma")
    for line in lines:
        chars = list(line)
        i = 0
        n = len(line)
        while i < n:
            if in_block:
                j = line.find("*/", i)
                end = n if j < 0 else j + 2
                blank(chars, i, end)
                in_block = j < 0
                i = end
                continue
            if line.startswith("//", i):
                blank(chars, i, n)
                break
            if line.startswith("/*", i):
                blank(chars, i, i + 2)
                in_block = True
                i += 2
                continue
            if line[i] == '"':
                j = i + 1
                while j < n and line[j] != '"':
                    j += 2 if line[j] == "\\" else 1
                blank(chars, i + 1, j)
                i = j + 1
                continue
            if line.startswith("(*", i) and not line.startswith("(*)", i):
                j = line.find("*)", i + 2)
                if j >= 0:
                    blank(chars, i, j + 2)
                    i = j + 2
                    continue
            i += 1
        masked = "".join(chars)
        stripped = masked.lstrip()
        continued = in_define
        in_define = False
        if continued or re.match(r"`(%s)\b" % "|".join(directives), stripped):
            in_define = masked.rstrip().endswith("\\")
            masked = " " * len(masked)
        out.append(masked)
    return out


def mask_hash_comments(line, slashes):
    chars = list(line)
    quote = None
    for i, c in enumerate(line):
        if quote:
            if c == quote:
                quote = None
            continue
        if c == '"':
            quote = c
        elif c == "#" or (slashes and line.startswith("//", i)):
            blank(chars, i, len(line))
            break
    return "".join(chars)


def mask_lpf(lines):
    return [mask_hash_comments(line, True) for line in lines]


def mask_flow(lines):
    out = []
    for line in lines:
        chars = list(line)
        quote = None
        i = 0
        while i < len(line):
            c = line[i]
            if c == "\\" and quote != "'":
                i += 2
                continue
            if quote:
                if c == quote:
                    quote = None
            elif c in "'\"":
                quote = c
            elif c == "#" and (i == 0 or line[i - 1] in " \t;"):
                blank(chars, i, len(line))
                break
            i += 1
        out.append("".join(chars))
    return out


# SystemVerilog lexer

SV_MULTI = ["<<<=", ">>>=", "===", "!==", "==?", "!=?", "<<<", ">>>", "<->", "|->", "|=>", "<<=", ">>=",
            "->>", "==", "!=", "<=", ">=", "&&", "||", "<<", ">>", "**", "++", "--", "+=", "-=", "*=",
            "/=", "%=", "&=", "|=", "^=", "->", "=>", ":=", ":/", "+:", "-:", "::", "~&", "~|", "~^",
            "^~", "'{", "'(", "##"]
SV_TOKEN = re.compile("|".join([
    r"(?P<space>\s+)",
    r"(?P<based>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)",
    r"(?P<time>\d[\d_]*(?:\.\d+)?(?:fs|ps|ns|us|ms|s)\b)",
    r"(?P<real>\d[\d_]*\.\d[\d_]*(?:[eE][+-]?\d+)?|\d[\d_]*[eE][+-]?\d+)",
    r"(?P<decimal>\d[\d_]*)",
    r"(?P<unbased>'[01xXzZ])",
    r"(?P<id>[A-Za-z_][\w$]*|\\\S+|\$[A-Za-z_][\w$]*|`[A-Za-z_]\w*)",
    r"(?P<op>%s)" % "|".join(re.escape(op) for op in SV_MULTI),
    r"(?P<char>.)",
]))
SV_KEYWORDS = {
    "if", "else", "case", "casez", "casex", "endcase", "return", "assign", "begin", "end", "for",
    "while", "repeat", "default", "or", "and", "not", "posedge", "negedge", "always", "always_ff",
    "always_comb", "always_latch", "initial", "module", "endmodule", "input", "output", "inout",
    "logic", "wire", "reg", "localparam", "parameter", "generate", "endgenerate", "function",
    "endfunction", "task", "endtask", "unique", "unique0", "priority", "inside", "genvar", "int",
    "integer", "bit", "byte", "typedef", "struct", "packed", "signed", "unsigned", "automatic",
}
SV_DECLARATIONS = {"logic", "wire", "reg", "bit", "byte", "shortint", "int", "longint", "integer",
                   "genvar", "localparam", "parameter", "typedef", "tri", "input", "output", "inout",
                   "var", "const", "static", "automatic", "signed", "unsigned", "struct", "union",
                   "function", "task"}
SV_STRUCTURAL = {"(", ")", "[", "]", "{", "}", ":", ",", ";", ".", "#", "@", "'{", "'(", "::", "++",
                 "--", "$"}
SV_OPENERS = {"(", "[", "{", "'{", "'("}
SV_CLOSERS = {")", "]", "}"}
SV_NUMBERS = {"based", "time", "real", "decimal", "unbased"}


def sv_tokens(source, index):
    key = ("tokens", index)
    if key not in source.cache:
        tokens = []
        for match in SV_TOKEN.finditer(source.masked[index]):
            kind = match.lastgroup
            if kind != "space":
                tokens.append((kind, match.group(), match.start(), match.end()))
        source.cache[key] = tokens
    return source.cache[key]


def operand_end(token):
    kind, text = token[0], token[1]
    if kind in SV_NUMBERS:
        return True
    if kind == "id":
        return text not in SV_KEYWORDS
    return text in (")", "]", "}")


def binary_at(tokens, k):
    return k > 0 and operand_end(tokens[k - 1])


def comparison_context(tokens):
    """For each token, whether a <= there is a comparison rather than a nonblocking assignment"""
    result = []
    depth = 0
    seen_operator = False
    for kind, text, _, _ in tokens:
        result.append(depth > 0 or seen_operator)
        if text in SV_OPENERS:
            depth += 1
        elif text in SV_CLOSERS:
            depth = max(0, depth - 1)
        elif text == ";" and depth == 0:
            seen_operator = False
        elif depth == 0 and kind in ("op", "char") and text not in SV_STRUCTURAL:
            seen_operator = True
        elif depth == 0 and kind == "id" and text == "return":
            seen_operator = True
    return result


def swap_tokens(pairs, condition=None, tokens_of=None, kinds=("op", "char")):
    def sites(source, index):
        tokens = (tokens_of or sv_tokens)(source, index)
        found = []
        for k, (kind, text, start, end) in enumerate(tokens):
            if kind in kinds and text in pairs and (condition is None or condition(tokens, k)):
                found.append([(index, start, end, pairs[text])])
        return found
    return sites


def lt_le_sites(source, index):
    tokens = sv_tokens(source, index)
    compare = comparison_context(tokens)
    found = []
    for k, (kind, text, start, end) in enumerate(tokens):
        if text == "<":
            found.append([(index, start, end, "<=")])
        elif text == "<=" and compare[k]:
            found.append([(index, start, end, "<")])
    return found


def drop_not_sites(source, index):
    return [[(index, start, end, "")] for kind, text, start, end in sv_tokens(source, index)
            if kind == "char" and text in ("~", "!")]


def declaration_ranges(tokens):
    """Token indices inside the packed and unpacked dimensions of a declaration"""
    if not tokens or tokens[0][0] != "id" or tokens[0][1] not in SV_DECLARATIONS:
        return set()
    inside = set()
    depth = 0
    for k, (kind, text, _, _) in enumerate(tokens):
        if text == "=" and depth == 0:
            break
        if text == "[":
            depth += 1
        elif text == "]":
            depth = max(0, depth - 1)
        elif depth > 0:
            inside.add(k)
    return inside


def increment_literal(kind, text):
    if kind == "decimal":
        return str(int(text.replace("_", "")) + 1)
    match = re.fullmatch(r"(?:(\d[\d_]*)(\s*))?'([sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if not match:
        return None
    size, gap, signed, base, space, digits = match.groups()
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    value = int(digits.replace("_", ""), radix) + 1
    if size:
        value %= 1 << int(size.replace("_", ""))
    if radix == 16:
        body = format(value, "X" if any(c in "ABCDEF" for c in digits) else "x")
    elif radix == 8:
        body = format(value, "o")
    elif radix == 2:
        body = format(value, "b")
    else:
        body = str(value)
    if radix != 10:
        body = body.zfill(len(digits.replace("_", "")))
    return f"{size or ''}{gap or ''}'{signed}{base}{space}{body}"


def const_plus_one_sites(source, index):
    tokens = sv_tokens(source, index)
    skipped = declaration_ranges(tokens)
    found = []
    for k, (kind, text, start, end) in enumerate(tokens):
        if kind not in ("decimal", "based") or k in skipped:
            continue
        if k > 0 and tokens[k - 1][1] in ("#", "##"):
            continue

        # Leave cast widths alone, they only resize
        if k + 1 < len(tokens) and tokens[k + 1][1] == "'(" and tokens[k + 1][2] == end:
            continue
        new = increment_literal(kind, text)
        if new is not None:
            found.append([(index, start, end, new)])
    return found


def span_of(tokens, first, last):
    """Start and end columns of tokens first..last, or None when empty"""
    if first > last:
        return None
    return tokens[first][2], tokens[last][3]


def bracket(line, tokens, first, last, span):
    """Branch text, in parentheses when it holds a ternary of its own"""
    text = line[span[0]:span[1]]
    depth = 0
    for kind, token, _, _ in tokens[first:last + 1]:
        if token in SV_OPENERS:
            depth += 1
        elif token in SV_CLOSERS:
            depth -= 1
        elif token == "?" and depth == 0:
            return "(" + text + ")"
    return text


def ternary_sites(source, index):
    tokens = sv_tokens(source, index)
    line = source.lines[index]
    found = []
    for k, token in enumerate(tokens):
        if token[1] != "?":
            continue

        # Find the colon of this ?
        depth = 0
        nested = 0
        colon = None
        for j in range(k + 1, len(tokens)):
            text = tokens[j][1]
            if text in SV_OPENERS:
                depth += 1
            elif text in SV_CLOSERS:
                depth -= 1
                if depth < 0:
                    break
            elif depth == 0 and text == "?":
                nested += 1
            elif depth == 0 and text == ":":
                if nested == 0:
                    colon = j
                    break
                nested -= 1
            elif depth == 0 and text in (";", ","):
                break
        if colon is None:
            continue

        # Find where the false branch ends on this line
        depth = 0
        nested = 0
        stop = None
        for j in range(colon + 1, len(tokens)):
            text = tokens[j][1]
            if text in SV_OPENERS:
                depth += 1
            elif text in SV_CLOSERS:
                if depth == 0:
                    stop = j
                    break
                depth -= 1
            elif depth == 0 and text in (";", ","):
                stop = j
                break
            elif depth == 0 and text == "?":
                nested += 1
            elif depth == 0 and text == ":":
                if nested == 0:
                    stop = j
                    break
                nested -= 1
        if stop is None:
            continue
        true_span = span_of(tokens, k + 1, colon - 1)
        false_span = span_of(tokens, colon + 1, stop - 1)
        if true_span is None or false_span is None:
            continue
        true_text = bracket(line, tokens, k + 1, colon - 1, true_span)
        false_text = bracket(line, tokens, colon + 1, stop - 1, false_span)
        middle = line[true_span[1]:false_span[0]]
        found.append([(index, true_span[0], false_span[1], false_text + middle + true_text)])
    return found


def if_invert_sites(source, index):
    tokens = sv_tokens(source, index)
    line = source.lines[index]
    found = []
    for k, (kind, text, start, end) in enumerate(tokens):
        if kind != "id" or text != "if" or k + 1 >= len(tokens) or tokens[k + 1][1] != "(":
            continue
        depth = 0
        for j in range(k + 1, len(tokens)):
            if tokens[j][1] in SV_OPENERS:
                depth += 1
            elif tokens[j][1] in SV_CLOSERS:
                depth -= 1
                if depth == 0:
                    open_end = tokens[k + 1][3]
                    close_start = tokens[j][2]
                    inner = line[open_end:close_start]
                    found.append([(index, open_end, close_start, "!(" + inner + ")")])
                    break
    return found


# Constraint operators

def format_number(value):
    if value == int(value):
        return str(int(value))
    return f"{value:.6f}".rstrip("0").rstrip(".")


def frequency_half_sites(source, index):
    masked = re.sub(r'"[^"]*"', lambda m: '"' + " " * (len(m.group()) - 2) + '"', source.masked[index])
    if not re.match(r"\s*FREQUENCY\b", masked, re.I):
        return []
    found = []
    for match in re.finditer(r"(?<![\w.])(\d+(?:\.\d+)?)\s*(MHZ|KHZ|HZ)\b", masked, re.I):
        value = float(match.group(1)) / 2
        found.append([(index, match.start(1), match.end(1), format_number(value))])
    return found


def lvds_sites(source, index):
    return [[(index, match.start(1), match.end(1), "LVCMOS25")]
            for match in re.finditer(r"\bIO_TYPE\s*=\s*(LVDS)\b", source.masked[index])]


LOCATE_LINE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', re.I)


def find_iodb():
    if os.environ.get("TRELLIS_DB"):
        base = Path(os.environ["TRELLIS_DB"])
        candidates = [base, base / "iodb.json", base / "ECP5" / DEVICE / "iodb.json"]
    else:
        candidates = [DEFAULT_IODB]
    for path in candidates:
        if path.is_file():
            return path
    raise ToolError(f"Trellis iodb.json of {DEVICE} not found at {candidates[0]}; "
                    "locate_move needs the bank of each site (set TRELLIS_DB)")


BANKS = {}


def site_banks():
    path = find_iodb()
    if path not in BANKS:
        try:
            data = json.loads(path.read_text())
            package = data["packages"][PACKAGE]
            metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in data["pio_metadata"]}
            BANKS[path] = {name: metadata.get((place["row"], place["col"], place["pio"]))
                           for name, place in package.items()}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ToolError(f"cannot read the {PACKAGE} pins from {path}: {error}")
    return BANKS[path]


def locate_lines(source):
    if "locates" not in source.cache:
        found = []
        for index, masked in enumerate(source.masked):
            match = LOCATE_LINE.match(masked)
            if match:
                found.append((index, match.group(2), match.start(2), match.end(2)))
        source.cache["locates"] = found
    return source.cache["locates"]


def locate_move_sites(source, index):
    match = LOCATE_LINE.match(source.masked[index])
    if not match:
        return []
    banks = site_banks()
    site = match.group(2)
    bank = banks.get(site.upper())
    if bank is None:
        return []

    # Trade sites with the next LOCATE of the same bank, so no site is taken twice
    others = [entry for entry in locate_lines(source)
              if entry[0] != index and entry[1] != site and banks.get(entry[1].upper()) == bank]
    if not others:
        return []
    later = [entry for entry in others if entry[0] > index]
    partner = (later or others)[0]
    return [[(index, match.start(2), match.end(2), partner[1]),
             (partner[0], partner[2], partner[3], site)]]


# Flow operators

SHELL_KEYWORDS = {"if", "then", "else", "elif", "fi", "do", "done", "while", "until", "for", "in",
                  "case", "esac", "!", "time", "{", "}", "function"}
PLAIN_COMMANDS = {"set", "echo", "printf", "test", "[", "[[", "case", "local", "export", "declare",
                  "readonly", "read", "shift", "exit", "return", "cd", "trap", "unset", "source",
                  ".", "eval", "wait", "for"}

# Options that take no value; any other option takes the word after it when that is not an option
FLAG_OPTIONS = {
    "nextpnr-ecp5": {"--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k", "--um5g-25k",
                     "--um5g-45k", "--um5g-85k", "--pack-only", "--detailed-timing-report",
                     "--timing-allow-fail", "--ignore-loops", "--no-tmdriv", "--randomize-seed",
                     "--tmg-ripup", "--quiet", "--verbose", "--debug", "--force", "--no-print-critical-path-source",
                     "--parallel-refine", "-q", "-v"},
    "ecppack": {"--compress", "--svf-rowsize-auto", "--background", "--spimode-auto"},
    "yosys": {"-q", "-Q", "-T", "-V", "-g"},
    "synth_ecp5": {"-nowidelut", "-noflatten", "-noccu2", "-nodffe", "-nobram", "-nolutram",
                   "-noabc9", "-abc9", "-abc2", "-dff", "-retime", "-flatten", "-iopad", "-asyncprld",
                   "-no-rw-check", "-nodsp"},
    "verilator": {"--binary", "--timing", "--no-timing", "--cc", "--exe", "--build", "--lint-only",
                  "--sched-zero-delay", "--trace", "--trace-fst", "--coverage", "--assert", "-Wall",
                  "--quiet", "-O0", "-O1", "-O2", "-O3"},
    "vvp": {"-n", "-N", "-v"},
    "mkdir": {"-p"},
    "rm": {"-f", "-r", "-rf", "-fr"},
    "cp": {"-r", "-a", "-p", "-f", "-R"},
    "ln": {"-s", "-f", "-sf"},
    "grep": {"-q", "-v", "-E", "-F", "-i", "-c", "-o", "-n", "-x", "-w", "-s", "-l", "-h", "-H", "-r"},
    "sort": {"-u", "-n", "-r", "-V"},
    "tee": {"-a"},
    "sed": {"-n", "-E", "-r"},
    "tr": {"-d", "-s", "-c"},
    "make": {"-k", "-s", "-B", "-n"},
}
OPTION_WORD = re.compile(r"^(--[A-Za-z0-9][\w.+-]*(=.*)?|-[A-Za-z]\S*)$")
NUMBER_WORD = re.compile(r"""^(["']?)(\d+(?:\.\d+)?)\1$""")
REDIRECTION = re.compile(r"^\d*[<>]")


def shell_words(line):
    words = []
    i = 0
    n = len(line)
    while i < n:
        c = line[i]
        if c in " \t":
            i += 1
            continue
        if line.startswith(("&&", "||", ";;", "$("), i):
            words.append((i, i + 2, line[i:i + 2], "sep"))
            i += 2
            continue
        if c in ";|&()`":
            words.append((i, i + 1, c, "sep"))
            i += 1
            continue
        start = i
        while i < n:
            c = line[i]
            if c in " \t":
                break
            if c == "\\":
                i += 2
                continue
            if c == "'":
                j = line.find("'", i + 1)
                i = n if j < 0 else j + 1
                continue
            if c == '"':
                j = i + 1
                while j < n and line[j] != '"':
                    j += 2 if line[j] == "\\" else 1
                i = min(n, j + 1)
                continue
            if c == "$" and line.startswith("${", i):
                depth = 0
                j = i + 1
                while j < n:
                    if line[j] == "{":
                        depth += 1
                    elif line[j] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                i = min(n, j + 1)
                continue
            if c == "$" and line.startswith("$(", i):
                break
            if c in ";|()`":
                break
            if c == "&" and not (i > start and line[i - 1] in "<>"):
                break
            i += 1
        words.append((start, min(i, n), line[start:min(i, n)], "word"))
    return words


def shell_analysis(source):
    """Options of every line: (line, word index, command) after the command name"""
    if source.shell_state is not None:
        return source.shell_state
    result = {}
    carried = None
    makefile = Path(source.rel).name.lower().endswith(("makefile", ".mk"))
    for index, masked in enumerate(source.masked):
        words = shell_words(masked)
        options = []
        if carried is not None:
            command, plain, at_command = carried[0], carried[1], False
        else:
            command, plain, at_command = None, False, True
        for k, (start, end, text, kind) in enumerate(words):
            if kind == "sep":
                at_command, command, plain = True, None, False
                continue
            if text == "\\" and k == len(words) - 1:
                continue
            if at_command:
                if text in SHELL_KEYWORDS:
                    continue
                if re.match(r"^[A-Za-z_]\w*\+?=", text):
                    continue
                name = text.lstrip("@-+") if makefile else text
                if k + 1 < len(words) and words[k + 1][2] == ")" and words[k + 1][0] == end:
                    plain = True
                name = os.path.basename(name.strip("\"'"))
                command, plain, at_command = name, plain or name in PLAIN_COMMANDS, False
                continue
            if plain:
                continue
            if OPTION_WORD.match(text) and text not in ("--",):
                options.append((k, command))
        carried = (command, plain) if words and words[-1][2] == "\\" else None
        result[index] = (words, options)
    source.shell_state = result
    return result


def option_value_word(words, k, command):
    text = words[k][2]
    if "=" in text or text in FLAG_OPTIONS.get(command or "", ()):
        return None
    if re.fullmatch(r"-[A-Za-z]\d+", text):
        return None
    if k + 1 >= len(words):
        return None
    start, end, following, kind = words[k + 1]
    if kind != "word" or following == "\\" or REDIRECTION.match(following):
        return None
    if OPTION_WORD.match(following):
        return None
    return k + 1


def drop_option_sites(source, index):
    words, options = shell_analysis(source)[index]
    line = source.lines[index]
    found = []
    for k, command in options:
        value = option_value_word(words, k, command)
        start = words[k][0]
        end = words[value if value is not None else k][1]
        rest = line[end:]
        if rest.strip():
            end += len(rest) - len(rest.lstrip(" \t"))
        else:
            before = line[:start]
            start -= len(before) - len(before.rstrip(" \t"))
            if not line[:start].strip():
                start = len(line[:words[k][0]])
        found.append([(index, start, end, "")])
    return found


def option_value_sites(source, index):
    words, options = shell_analysis(source)[index]
    found = []
    for k, command in options:
        start, end, text, _ = words[k]
        attached = re.fullmatch(r"(-[A-Za-z]|--?[A-Za-z0-9][\w.+-]*=)(\d+(?:\.\d+)?)", text)
        if attached:
            number = attached.group(2)
            offset = start + len(attached.group(1))
            found.append([(index, offset, offset + len(number), format_number(float(number) + 1))])
            continue
        value = option_value_word(words, k, command)
        if value is None:
            continue
        vstart, vend, vtext, _ = words[value]
        match = NUMBER_WORD.match(vtext)
        if match:
            offset = vstart + len(match.group(1))
            found.append([(index, offset, offset + len(match.group(2)),
                           format_number(float(match.group(2)) + 1))])
    return found


# Python operators

def python_tokens(source, index):
    return source.cache["python"].get(index, [])


def python_swap(pairs):
    return swap_tokens(pairs, tokens_of=python_tokens, kinds=(tokenize.OP, tokenize.NAME))


def python_drop_not_sites(source, index):
    tokens = python_tokens(source, index)
    found = []
    for k, (kind, text, start, end) in enumerate(tokens):
        if kind != tokenize.NAME or text != "not":
            continue
        if k > 0 and tokens[k - 1][1] == "is":
            found.append([(index, tokens[k - 1][3], end, "")])
        elif k + 1 < len(tokens):
            found.append([(index, start, tokens[k + 1][2], "")])
    return found


def python_number(text):
    plain = text.replace("_", "")
    if plain[-1:] in ("j", "J"):
        return None
    if re.fullmatch(r"0[xX][0-9a-fA-F]+", plain):
        digits = format(int(plain, 16) + 1, "X" if any(c in "ABCDEF" for c in plain[2:]) else "x")
        return plain[:2] + digits.zfill(len(plain) - 2)
    if re.fullmatch(r"0[bBoO][0-7]+", plain):
        value = int(plain, 0) + 1
        return plain[:2] + (format(value, "b") if plain[1] in "bB" else format(value, "o"))
    if re.fullmatch(r"\d+", plain):
        return str(int(plain) + 1)
    try:
        return format_number(float(plain) + 1)
    except ValueError:
        return None


def python_const_plus_one_sites(source, index):
    found = []
    for kind, text, start, end in python_tokens(source, index):
        if kind == tokenize.NUMBER:
            new = python_number(text)
            if new is not None:
                found.append([(index, start, end, new)])
    return found


# Operator list

OPERATOR_SITES = {
    "eq_ne": swap_tokens({"==": "!=", "!=": "=="}),
    "lt_le": lt_le_sites,
    "gt_ge": swap_tokens({">": ">=", ">=": ">"}),
    "bit_and_or": swap_tokens({"&": "|", "|": "&"}, binary_at),
    "logic_and_or": swap_tokens({"&&": "||", "||": "&&"}),
    "plus_minus": swap_tokens({"+": "-"}, binary_at),
    "const_plus_one": const_plus_one_sites,
    "drop_not": drop_not_sites,
    "ternary_swap": ternary_sites,
    "if_invert": if_invert_sites,
    "frequency_half": frequency_half_sites,
    "lvds_to_lvcmos25": lvds_sites,
    "locate_move": locate_move_sites,
    "drop_option": drop_option_sites,
    "option_value": option_value_sites,
    "py_eq_ne": python_swap({"==": "!=", "!=": "=="}),
    "py_lt_le": python_swap({"<": "<=", "<=": "<"}),
    "py_gt_ge": python_swap({">": ">=", ">=": ">"}),
    "py_and_or": python_swap({"and": "or", "or": "and"}),
    "py_drop_not": python_drop_not_sites,
    "py_const_plus_one": python_const_plus_one_sites,
}
OPERATORS = {
    "sv": ["eq_ne", "lt_le", "gt_ge", "bit_and_or", "logic_and_or", "plus_minus", "const_plus_one",
           "drop_not", "ternary_swap", "if_invert"],
    "lpf": ["frequency_half", "lvds_to_lvcmos25", "locate_move"],
    "flow": ["drop_option", "option_value"],
    "py": ["py_eq_ne", "py_lt_le", "py_gt_ge", "py_and_or", "py_drop_not", "py_const_plus_one"],
}
OPERATOR_KIND = {name: kind for kind, names in OPERATORS.items() for name in names}


# Relocation

class Lost(Exception):
    pass


class Deleted(Exception):
    pass


def similarity(first, second):
    return difflib.SequenceMatcher(None, normalize(first), normalize(second), autojunk=False).ratio()


def context_matches(first, second):
    return sum(a == b for a, b in zip(re.split(r"[./]", first), re.split(r"[./]", second)))


def closed_gap(source, context):
    """Line after which the anchor's neighbours now follow each other, if any"""
    before2, before1, after1, after2 = re.split(r"[./]", context)
    if before1 == "----" or after1 == "----":
        return None
    hashes = [source.hashes[i] for i in source.nonblank]
    for k in range(len(hashes) - 1):
        if hashes[k] != before1 or hashes[k + 1] != after1:
            continue
        outer = (k > 0 and hashes[k - 1] == before2) or (k + 2 < len(hashes) and hashes[k + 2] == after2)
        if outer:
            return source.nonblank[k]
    return None


def resolve(source, anchor, context, operator=None, occurrence=0):
    """Line index of an anchor in source, or Lost with the reason"""
    def usable(index):
        return operator is None or len(source.faults(operator, index)) > occurrence

    exact = [i for i, line in enumerate(source.lines) if line.strip() == anchor]
    usable_exact = [i for i in exact if usable(i)]
    if len(usable_exact) == 1:
        return usable_exact[0], "exact"

    # Score every usable line by text and surroundings
    neighbours = {part for part in re.split(r"[./]", context) if part != "----"}
    scored = []
    for index in (source.nonblank if operator is None else
                  [i for i in source.nonblank if usable(i)]):
        text = source.lines[index].strip()
        if text != anchor and source.hashes[index] in neighbours:
            continue
        ratio = 1.0 if text == anchor else similarity(text, anchor)
        if ratio < SIMILARITY_FLOOR:
            continue
        score = ratio + CONTEXT_WEIGHT * context_matches(source.context(index), context)
        scored.append((score, index))
    scored.sort(reverse=True)

    # Treat a closed gap as a deletion unless the best line keeps every neighbour
    gap = closed_gap(source, context)
    if gap is not None and not (scored and context_matches(source.context(scored[0][1]), context) == 4):
        raise Lost(f"the line was deleted, its neighbours now meet at lines {gap + 1} and "
                   f"{source.nonblank[source.position[gap] + 1] + 1}")
    if not scored or scored[0][0] < ACCEPT_SCORE:
        if exact:
            raise Lost(f"operator {operator} has no occurrence {occurrence} on the anchor line")
        best = f", best score {scored[0][0]:.2f} at line {scored[0][1] + 1}" if scored else ""
        raise Lost(f"no line matches the anchor{best}")
    if len(scored) > 1 and scored[0][0] - scored[1][0] < SCORE_MARGIN:
        raise Lost(f"lines {scored[0][1] + 1} and {scored[1][1] + 1} match the anchor equally")
    return scored[0][1], "exact" if source.lines[scored[0][1]].strip() == anchor else "fingerprint"


class Tree:
    def __init__(self, root):
        self.root = root
        self.sources = {}

    def source(self, rel):
        if rel not in self.sources:
            path = self.root / rel
            if not path.is_file():
                raise Deleted(f"{rel} is gone")
            self.sources[rel] = Source(self.root, rel)
        return self.sources[rel]

    def locate(self, row):
        source = self.source(row.file)
        index, how = resolve(source, row.anchor, row.context, row.operator, row.occurrence_index)
        return source, index, how


def locate_row(tree, row, update):
    """Source and line of a row, marking it lost or deleted when it cannot be found"""
    try:
        source, index, how = tree.locate(row)
    except Deleted as error:
        if update and row.status in RUNNABLE:
            row.set("deleted", str(error))
        return None, str(error), "deleted"
    except Lost as error:
        if update and row.status in RUNNABLE:
            row.set("lost", str(error))
        return None, str(error), "lost"
    if update and row.status == "lost":
        row.set("listed", "")
    return (source, index), how, "found"


# Copies

def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    except OSError as error:
        raise ToolError(f"cannot run git: {error}")
    if result.returncode != 0:
        raise ToolError(f"git {' '.join(arguments)} failed in {root}: {result.stderr.strip()}")
    return result.stdout


def tree_files(root):
    tracked = git(root, "ls-files", "-z").split("\0")
    untracked = git(root, "ls-files", "-z", "--others", "--exclude-standard", "--",
                    *UNTRACKED_AREAS).split("\0")
    files = sorted({path for path in tracked + untracked if path})
    return [path for path in files if os.path.lexists(root / path)]


def copy_tree(root, destination, files):
    destination.mkdir(parents=True, exist_ok=True)
    for rel in files:
        source = root / rel
        target = destination / rel
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), target)
        elif source.is_file():
            shutil.copy2(source, target)


def diff_lines(source, edits):
    mutated = source.apply(edits)
    out = []
    for index in sorted({edit[0] for edit in edits}):
        out.append(f"{source.rel}:{index + 1}")
        out.append(f"- {source.lines[index]}")
        out.append(f"+ {mutated[index]}")
    return out


def plant(root, files, row, source, index, destination):
    edits = source.faults(row.operator, index)[row.occurrence_index]
    copy_tree(root, destination, files)
    target = destination / row.file
    if not target.is_file():
        raise ToolError(f"{row.file} is not among the copied files")
    mode = target.stat().st_mode
    target.write_text(source.mutated_text(edits), encoding="utf-8")
    os.chmod(target, mode)
    return diff_lines(source, edits)


# Checks

def markers_for(check):
    return [re.compile(output, re.M) for command, output in BUILD_MARKERS if re.search(command, check)]


def run_check(check, folder, log, timeout, header=()):
    """Exit status of check in folder, None on a time-out, with the seconds taken"""
    environment = dict(os.environ)
    environment["GIT_CEILING_DIRECTORIES"] = str(folder.parent)
    shell = shutil.which("bash") or "/bin/sh"
    start = time.monotonic()
    with open(log, "w", encoding="utf-8") as handle:
        for line in header:
            handle.write(line + "\n")
        handle.write(f"$ {check}\n")
        handle.flush()
        process = subprocess.Popen([shell, "-c", check], cwd=folder, stdout=handle,
                                   stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop_group(process)
            status = None
    return status, time.monotonic() - start


def stop_group(process):
    for sent in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, sent)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=5)
            return
        except subprocess.TimeoutExpired:
            continue


def fresh(folder):
    if folder.is_symlink() or folder.is_file():
        folder.unlink()
    elif folder.exists():
        shutil.rmtree(folder)


# Commands

def expand(root, patterns):
    files = []
    for pattern in patterns:
        matched = sorted(glob.glob(pattern, root_dir=root, recursive=True))
        matched = [name for name in matched if (root / name).is_file()]
        if not matched:
            say(f"draw: warning: {pattern} matches no file")
        files.extend(Path(name).as_posix() for name in matched)
    unique = []
    for name in files:
        normal = os.path.normpath(name)
        if normal.startswith("..") or os.path.isabs(normal):
            raise ToolError(f"{name} is outside the repository")
        if normal not in unique:
            unique.append(normal)
    return unique


def draw(args, root, table):
    if args.count < 1:
        raise ToolError("--count must be at least 1")
    if args.check is not None and (not args.check.strip() or re.search(r"[\t\n\r]", args.check)):
        raise ToolError("--check must be one line of text")
    files = expand(root, args.files)
    copied = set(tree_files(root))
    tree = Tree(root)

    # Lines and operators already taken
    taken = set()
    for row in table.rows:
        found, _, _ = locate_row(tree, row, update=False)
        if found:
            taken.add((row.file, found[1], row.operator))

    candidates = []
    for rel in files:
        if file_kind(rel) is None:
            say(f"draw: warning: {rel} has no operators, skipped")
            continue
        if rel not in copied:
            say(f"draw: warning: {rel} is not copied into mutant trees, skipped")
            continue
        source = tree.source(rel)

        # Skip repeated lines, since deleting one copy would pass the row to another
        repeats = Counter(line.strip() for line in source.lines)
        for index in source.nonblank:
            if repeats[source.lines[index].strip()] > 1:
                continue
            operators = {name: count for name, count in source.operators(index).items()
                         if (rel, index, name) not in taken}
            if operators:
                candidates.append((rel, index, operators))
    say(f"draw: {len(candidates)} candidate lines in {len(files)} files")
    if len(candidates) < args.count:
        raise ToolError(f"only {len(candidates)} lines are free for a new fault, {args.count} asked")

    seed = int(args.seed) if re.fullmatch(r"-?\d+", args.seed) else args.seed
    generator = random.Random(seed)
    picked = generator.sample(candidates, args.count)
    new_rows = []
    number = table.next_id()
    for rel, index, operators in picked:
        source = tree.source(rel)
        operator = generator.choice(sorted(operators))
        occurrence = generator.randrange(operators[operator])
        check = args.check or default_check(table, rel)
        row = Row([str(number), rel, source.lines[index].strip(), source.context(index), operator,
                   str(occurrence), check, "listed", ""])
        new_rows.append(row)
        say(f"draw: row {number}: {rel}:{index + 1} {operator} occurrence {occurrence}")
        for line in diff_lines(source, source.faults(operator, index)[occurrence]):
            say(f"  {line}")
        number += 1
    for row in new_rows:
        table.add(row)
    table.write()
    say(f"draw: appended {len(new_rows)} rows to {table.path}")
    return 0


def default_check(table, rel):
    for row in reversed(table.rows):
        if row.file == rel:
            return row.check
    raise ToolError(f"no --check given and no row of {rel} to take one from")


def locate(args, root, table):
    tree = Tree(root)
    rows = [table.row(number) for number in args.ids] if args.ids else table.rows
    if not rows:
        raise ToolError(f"no rows in {table.path}")
    failures = 0
    for row in rows:
        found, how, state = locate_row(tree, row, update=True)
        if found:
            source, index = found
            say(f"row {row.id}: {row.file}:{index + 1} ({how}) {row.operator} "
                f"occurrence {row.occurrence}: {source.lines[index].strip()}")
        else:
            failures += 1
            say(f"row {row.id}: {state}, {how}")
    table.write()
    return 1 if failures else 0


def apply(args, root, table):
    row = table.row(args.id)
    destination = Path(args.dir).resolve()
    if destination.exists() and (not destination.is_dir() or any(destination.iterdir())):
        raise ToolError(f"{args.dir} exists and is not an empty folder")
    tree = Tree(root)
    found, how, state = locate_row(tree, row, update=False)
    if not found:
        raise ToolError(f"row {row.id} is {state}: {how}")
    source, index = found
    for line in plant(root, tree_files(root), row, source, index, destination):
        say(line)
    return 0


# The note goes into the committed table, so it holds no wall time: a rerun with the same
# results leaves the table, and so the tree, unchanged.
def judge(row, status, log):
    if status is None:
        return "error", "time-out"
    if status == 0:
        return "MISSED", "check passed"
    text = log.read_text(encoding="utf-8", errors="replace")
    for marker in markers_for(row.check):
        match = marker.search(text)
        if match:
            return "unbuildable", f"build error: {match.group().strip()[:80]}"
    return "caught", f"check exit {status}"


def run(args, root, table):
    work = root / WORK_NAME
    if args.ids:
        rows = [table.row(number) for number in args.ids]
    else:
        rows = list(table.rows)
    if not rows:
        say(f"run: no rows in {table.path}")
        say("0 passed, 1 failed")
        return 1
    if args.jobs < 1 or args.timeout <= 0:
        raise ToolError("--jobs and --timeout must be positive")

    # Locate every row in the tree
    tree = Tree(root)
    files = tree_files(root)
    passed = 0
    failed = 0
    planned = []
    for row in rows:
        if row.status in OUT_OF_RUN:
            say(f"run: row {row.id} skipped, status {row.status}")
            continue
        found, how, state = locate_row(tree, row, update=True)
        if state == "deleted":
            say(f"run: row {row.id} deleted, {how}")
        elif state == "lost":
            say(f"run: row {row.id} FAILED, lost: {how}")
            failed += 1
        else:
            planned.append((row, found[0], found[1]))
    table.write()

    # Run each check on the clean tree
    work.mkdir(parents=True, exist_ok=True)
    checks = []
    for row, _, _ in planned:
        if row.check not in checks:
            checks.append(row.check)
    say(f"run: {len(checks)} checks on the clean tree, {len(planned)} mutants, {args.jobs} jobs")
    refused = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for number, check in enumerate(checks, 1):
            folder = work / f"clean-{number}"
            log = work / f"clean-{number}.log"
            fresh(folder)
            copy_tree(root, folder, files)
            futures[pool.submit(run_check, check, folder, log, args.timeout)] = (check, log)
        for future in as_completed(futures):
            check, log = futures[future]
            status, seconds = future.result()
            if status == 0:
                say(f"run: clean tree passes '{check}' in {seconds:.0f} s")
            else:
                reason = "timed out" if status is None else f"exit {status}"
                say(f"run: clean tree fails '{check}' ({reason} after {seconds:.0f} s), log {log}")
                refused.append(check)
    if refused:
        say("run: refusing to judge the mutants, the clean tree fails its check")
        return 2

    # Run the mutants
    def one(row, source, index):
        folder = work / row.id
        log = work / f"{row.id}.log"
        fresh(folder)
        diff = plant(root, files, row, source, index, folder)
        say(f"run: row {row.id} planted at {row.file}:{index + 1} {row.operator}, check started")
        status, seconds = run_check(row.check, folder, log, args.timeout, header=diff)
        return (index, seconds) + judge(row, status, log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(one, row, source, index): row for row, source, index in planned}
        for done, future in enumerate(as_completed(futures), 1):
            row = futures[future]
            try:
                index, seconds, status, note = future.result()
                where = f"{row.file}:{index + 1}"
                row.set(status, f"line {index + 1}, {note}")
                note += f" in {seconds:.0f} s"
            except Exception as error:
                status, note, where = "error", f"harness: {type(error).__name__}: {error}", row.file
                row.set(status, note)
            table.write()
            if status == "caught":
                passed += 1
            elif status != "unbuildable":
                failed += 1
            say(f"[{done}/{len(planned)}] row {row.id} {where} {row.operator}: {status}, {note}")

    if passed == 0 and failed == 0:
        say("run: no row was judged")
        failed = 1
    say(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def find_root(option):
    if option:
        return Path(option).resolve()
    try:
        result = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True)
        if result.returncode == 0:
            return Path(result.stdout.strip()).resolve()
    except OSError:
        pass
    return SCRIPT_ROOT


def main(argv=None):
    parser = argparse.ArgumentParser(prog="mutants.py", description="Planted fault table")
    parser.add_argument("--root", help="repository root (default: the git top level of the working folder)")
    parser.add_argument("--table", help=f"table file (default: {TABLE_NAME} under the root)")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="append rows for N seeded lines")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--seed", required=True)
    command.add_argument("--files", nargs="+", required=True, metavar="GLOB")
    command.add_argument("--check", metavar="CMD")

    command = commands.add_parser("locate", help="find the lines of rows in the current tree")
    command.add_argument("ids", nargs="*", type=int, metavar="ID")

    command = commands.add_parser("apply", help="plant one row in a copy of the tree")
    command.add_argument("id", type=int, metavar="ID")
    command.add_argument("dir", metavar="DIR")

    command = commands.add_parser("run", help="plant each row and run its check")
    command.add_argument("--ids", nargs="+", type=int, metavar="ID")
    command.add_argument("--jobs", type=int, default=1)
    command.add_argument("--timeout", type=float, default=900)

    args = parser.parse_args(argv)
    root = find_root(args.root)
    table_path = Path(args.table).resolve() if args.table else root / TABLE_NAME
    try:
        if not table_path.exists() and args.command != "draw":
            raise ToolError(f"no table at {table_path}")
        table = Table(table_path)
        handler = {"draw": draw, "locate": locate, "apply": apply, "run": run}[args.command]
        return handler(args, root, table)
    except (ToolError, OSError) as error:
        print(f"mutants: error: {error}", file=sys.stderr, flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
