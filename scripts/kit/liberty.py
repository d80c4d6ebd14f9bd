# ----------------------------------------------------------------------
# liberty.py  Small Liberty reader for the view scripts
# ----------------------------------------------------------------------

import re

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\n|[ \t\r]+|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]

    def find(self, kind, name=None):
        for group in self.groups:
            if group.kind == kind and (name is None or group.name == name):
                return group
        return None

    def table(self):
        def numbers(key):
            rows = self.complex.get(key, [[]])[0]
            return [float(value) for row in rows for value in row.split(",") if value.strip()]
        values = [[float(value) for value in row.split(",")] for row in self.complex.get("values", [[]])[0]]
        return numbers("index_1"), numbers("index_2"), values


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    tokens = [token for token in TOKEN.findall(text)
              if token == "\n" or not (token.startswith("/*") or token.isspace() or token.startswith("\\"))]
    root = Group("root", [])
    _body(tokens, 0, root)
    if len(root.groups) != 1:
        raise ValueError("expected one top-level group")
    return root.groups[0]


def _skip_lines(tokens, index):
    while index < len(tokens) and tokens[index] == "\n":
        index += 1
    return index


def _body(tokens, index, group):
    while index < len(tokens):
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            return index + 1
        name = token
        index = _skip_lines(tokens, index + 1)
        if tokens[index] == ":":
            index += 1
            value = []
            while tokens[index] not in (";", "\n", "}"):
                value.append(unquote(tokens[index]))
                index += 1
            group.simple[name] = " ".join(value)
        elif tokens[index] == "(":
            index += 1
            args = []
            while tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    args.append(unquote(tokens[index]))
                index += 1
            index = _skip_lines(tokens, index + 1)
            if index < len(tokens) and tokens[index] == "{":
                child = Group(name, args)
                group.groups.append(child)
                index = _body(tokens, index + 1, child)
            else:
                group.complex.setdefault(name, []).append(args)
        else:
            raise ValueError(f"unexpected token {tokens[index]!r} after {name!r}")
    return index


def cell_text(text, cell):
    """The text of one cell group, so that a large library is not parsed whole."""
    start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    if not start:
        raise ValueError(f"no cell {cell}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return "library (part) {\n" + text[start.start():index + 1] + "\n}\n"
    raise ValueError(f"cell {cell} is not closed")


def header_text(text):
    """The library's attributes ahead of its first cell."""
    first = re.search(r"\bcell\s*\(", text)
    return text[:first.start()] + "}\n"
