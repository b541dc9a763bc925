#!/usr/bin/env python3
"""Flop count, change rate, bit toggle rate and load enable rate of every always_ff target, from an RTL VCD."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d[\d_]*)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<operator>\+:|-:|<<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\+\+|--|::|~&|~\||~\^|\^~|.)
""", re.X)

BINARY = {"||": 1, "&&": 2, "|": 3, "^": 4, "~^": 4, "^~": 4, "&": 5, "==": 6, "!=": 6, "===": 6, "!==": 6,
          "<": 7, "<=": 7, ">": 7, ">=": 7, "<<": 8, ">>": 8, "<<<": 8, ">>>": 8, "+": 9, "-": 9,
          "*": 10, "/": 10, "%": 10}
UNARY = {"~", "!", "-", "+", "&", "|", "^", "~&", "~|", "~^"}
OPERATIONS = {
    "||": lambda a, b: int(bool(a) or bool(b)), "&&": lambda a, b: int(bool(a) and bool(b)),
    "|": lambda a, b: a | b, "^": lambda a, b: a ^ b, "&": lambda a, b: a & b,
    "~^": lambda a, b: ~(a ^ b), "^~": lambda a, b: ~(a ^ b),
    "==": lambda a, b: int(a == b), "===": lambda a, b: int(a == b),
    "!=": lambda a, b: int(a != b), "!==": lambda a, b: int(a != b),
    "<": lambda a, b: int(a < b), "<=": lambda a, b: int(a <= b),
    ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b),
    "<<": lambda a, b: a << b, ">>": lambda a, b: a >> b, "<<<": lambda a, b: a << b, ">>>": lambda a, b: a >> b,
    "+": lambda a, b: a + b, "-": lambda a, b: a - b, "*": lambda a, b: a * b,
    "/": lambda a, b: a // b, "%": lambda a, b: a % b,
}
COMPARISONS = {"||", "&&", "==", "===", "!=", "!==", "<", "<=", ">", ">="}
TYPES = {"logic", "wire", "reg", "bit", "int", "integer", "var", "signed", "unsigned"}
OPENING = {"(", "[", "{"}
CLOSING = {")", "]", "}"}
SKIPPED = {"always_comb", "always_latch", "always", "initial", "final"}
STATEMENTS = {"assign", "assert", "assume", "cover", "genvar", "typedef", "import"}
PAIRS = {"begin": "end", "case": "endcase", "casez": "endcase", "fork": "join", "function": "endfunction",
         "task": "endtask", "property": "endproperty", "sequence": "endsequence"}


class NotConstant(Exception):
    pass


# source parsing

class Parser:
    def __init__(self, text, origin):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.text = re.sub(r"\(\*[^)]*?\*\)", " ", text)
        self.origin = origin
        self.tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                       if match.lastgroup != "space"]
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][0] if index < len(self.tokens) else ""

    def take(self, expected=None):
        word = self.peek()
        if not word or expected is not None and word != expected:
            line = self.text.count("\n", 0, self.tokens[self.position][1]) + 1 if word else "end"
            raise SyntaxError(f"{self.origin}:{line}: expected '{expected or 'more'}', read '{word}'")
        self.position += 1
        return word

    def label(self):
        if self.peek() == ":":
            self.take()
            return self.take()
        return None

    def skip_to(self, word):
        depth = 0
        while True:
            token = self.take()
            if token == word and depth == 0:
                return
            depth += (token in OPENING) - (token in CLOSING)

    def skip_balanced(self):
        self.take()
        depth = 1
        while depth:
            token = self.take()
            depth += (token in OPENING) - (token in CLOSING)

    def skip_statement(self):
        word = self.peek()
        if word in PAIRS:
            stack = [PAIRS[self.take()]]
            while stack:
                token = self.take()
                if token in PAIRS:
                    stack.append(PAIRS[token])
                elif token == stack[-1]:
                    stack.pop()
            self.label()
        elif word in ("if", "for", "while", "repeat", "@"):
            self.take()
            if self.peek() == "(":
                self.skip_balanced()
            else:
                self.take()
            self.skip_statement()
            if word == "if" and self.peek() == "else":
                self.take()
                self.skip_statement()
        else:
            self.skip_to(";")

    # expressions

    def expression(self, lowest=0):
        first = self.position
        left = self.unary()
        while True:
            word = self.peek()
            if word == "?" and lowest == 0:
                self.take()
                chosen = self.expression()
                self.take(":")
                left = ("?", left, chosen, self.expression())
            elif word in BINARY and BINARY[word] >= max(lowest, 1):
                self.take()
                left = ("binary", word, left, self.expression(BINARY[word] + 1))
            else:
                break
        if lowest:
            return left
        source = self.text[self.tokens[first][1]:self.tokens[self.position - 1][2]]
        return ("text", " ".join(source.split()), left)

    def unary(self):
        if self.peek() in UNARY:
            operator = self.take()
            return ("unary", operator, self.unary())
        return self.postfix()

    def postfix(self):
        node = self.primary()
        while self.peek() == "[":
            self.take()
            index = self.expression()
            if self.peek() in (":", "+:", "-:"):
                kind = self.take()
                node = ("range", kind, node, index, self.expression())
            else:
                node = ("index", node, index)
            self.take("]")
        return node

    def primary(self):
        word = self.take()
        if word == "(":
            node = self.expression()
            self.take(")")
            return node
        if word == "{":
            first = self.expression()
            if self.peek() == "{":
                inner = self.primary()
                self.take("}")
                return ("repeat", first, inner)
            parts = [first]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if TOKEN.fullmatch(word).lastgroup == "number":
            if self.peek() == "'" and self.peek(1) == "(":
                self.take()
                self.take("(")
                node = self.expression()
                self.take(")")
                return ("cast", int(word), node)
            word = word.replace("_", "")
            if word.startswith("'"):
                return ("number", int(word[1] == "1"), 1)
            sized = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*(.+)", word)
            if not sized:
                return ("number", int(word), 32)
            width = int(sized.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(2).lower()]
            return ("number", int(re.sub(r"[xXzZ?]", "0", sized.group(3)), base) & ((1 << width) - 1), width)
        if TOKEN.fullmatch(word).lastgroup == "name":
            if self.peek() == "(":
                self.skip_balanced()
                return ("call", word)
            return ("name", word)
        raise SyntaxError(f"{self.origin}: unexpected '{word}' in an expression")

    # statements inside always_ff

    def statement(self):
        word = self.peek()
        if word == "begin":
            self.take()
            self.label()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.take("end")
            self.label()
            return ("block", body)
        if word == "if":
            self.take()
            self.take("(")
            condition = self.expression()
            self.take(")")
            chosen = self.statement()
            other = ("block", [])
            if self.peek() == "else":
                self.take()
                other = self.statement()
            return ("if", condition, chosen, other)
        if word == ";":
            self.take()
            return ("block", [])
        if word in ("case", "casez", "for", "while", "repeat", "@", "#", "fork"):
            raise SyntaxError(f"{self.origin}: '{word}' inside always_ff is not handled")
        target = self.target()
        if self.take() not in ("<=", "="):
            raise SyntaxError(f"{self.origin}: expected an assignment to {target}")
        value = self.expression()
        self.take(";")
        return ("assign", target, value)

    def target(self):
        if self.peek() != "{":
            return self.postfix()
        self.take()
        parts = [self.target()]
        while self.peek() == ",":
            self.take()
            parts.append(self.target())
        self.take("}")
        return ("concat", parts)

    # declarations and module items

    def dimensions(self):
        found = []
        while self.peek() == "[":
            self.take()
            high = self.expression()
            if self.peek() == ":":
                self.take()
                found.append((high, self.expression()))
            else:
                found.append((("number", 0, 32), ("binary", "-", high, ("number", 1, 32))))
            self.take("]")
        return found

    def parameter(self):
        self.take()
        while self.peek() in TYPES:
            self.take()
        self.dimensions()
        name = self.take()
        self.take("=")
        return name, self.expression()

    def module(self):
        self.take("module")
        module = {"name": self.take(), "parameters": [], "declarations": {}}
        if self.peek() == "#":
            self.take()
            self.take("(")
            while self.peek() != ")":
                module["parameters"].append(self.parameter())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        if self.peek() == "(":
            self.take()
            packed = []
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout", "ref"):
                    self.take()
                    while self.peek() in TYPES:
                        self.take()
                    packed = self.dimensions()
                name = self.take()
                module["declarations"][name] = (packed, self.dimensions())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        module["items"] = self.items(module, "endmodule")
        self.take("endmodule")
        return module

    def items(self, module, closing):
        items = []
        while self.peek() != closing:
            word = self.peek()
            if word in ("generate", "endgenerate"):
                self.take()
            elif word in ("localparam", "parameter"):
                items.append(("constant",) + self.parameter())
                while self.peek() == ",":
                    self.take()
                    name = self.take()
                    self.take("=")
                    items.append(("constant", name, self.expression()))
                self.take(";")
            elif word in TYPES:
                while self.peek() in TYPES:
                    self.take()
                packed = self.dimensions()
                while True:
                    name = self.take()
                    module["declarations"][name] = (packed, self.dimensions())
                    if self.peek() == "=":
                        self.take()
                        self.expression()
                    if self.take() == ";":
                        break
            elif word == "for":
                self.take()
                self.take("(")
                if self.peek() == "genvar":
                    self.take()
                variable = self.take()
                self.take("=")
                start = self.expression()
                self.take(";")
                condition = self.expression()
                self.take(";")
                step = []
                while self.peek() != ")":
                    step.append(self.take())
                self.take(")")
                items.append(("for", variable, start, condition, " ".join(step)) + self.generate_block(module))
            elif word == "if":
                items.append(self.generate_if(module))
            elif word == "begin":
                items.append(("block",) + self.generate_block(module))
            elif word == "always_ff":
                self.take()
                self.take("@")
                self.take("(")
                edge = self.take()
                clock = self.take() if edge in ("posedge", "negedge") else edge
                self.skip_to(")")
                items.append(("always_ff", edge, clock, self.statement()))
            elif word in SKIPPED:
                self.take()
                self.skip_statement()
            elif word in PAIRS:
                self.skip_statement()
            elif word in STATEMENTS:
                self.skip_to(";")
            elif TOKEN.fullmatch(word).lastgroup == "name" and (self.peek(1) == "#" or self.peek(2) == "("):
                child = self.take()
                overrides = {}
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    while self.peek() != ")":
                        if self.peek() == ".":
                            self.take()
                            name = self.take()
                            self.take("(")
                            overrides[name] = self.expression()
                            self.take(")")
                        else:
                            overrides[len(overrides)] = self.expression()
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                name = self.take()
                self.skip_balanced()
                self.take(";")
                items.append(("instance", child, name, overrides))
            else:
                self.skip_to(";")
        return items

    def generate_if(self, module):
        self.take("if")
        self.take("(")
        condition = self.expression()
        self.take(")")
        chosen = self.generate_block(module)
        other = (None, [])
        if self.peek() == "else":
            self.take()
            other = (None, [self.generate_if(module)]) if self.peek() == "if" else self.generate_block(module)
        return ("if", condition, chosen, other)

    def generate_block(self, module):
        if self.peek() != "begin":
            raise SyntaxError(f"{self.origin}: a generate item without begin is not handled")
        self.take("begin")
        label = self.label()
        body = self.items(module, "end")
        self.take("end")
        self.label()
        return label, body


def constant(node, context):
    kind = node[0]
    if kind == "text":
        return constant(node[2], context)
    if kind == "number":
        return node[1]
    if kind == "name" and node[1] in context:
        return context[node[1]]
    if kind == "cast":
        return constant(node[2], context) & ((1 << node[1]) - 1)
    if kind == "unary" and node[1] in ("-", "+", "!", "~"):
        value = constant(node[2], context)
        return {"-": -value, "+": value, "!": int(not value), "~": ~value}[node[1]]
    if kind == "binary":
        return OPERATIONS[node[1]](constant(node[2], context), constant(node[3], context))
    if kind == "?":
        return constant(node[2] if constant(node[1], context) else node[3], context)
    raise NotConstant(node[1] if kind == "name" else kind)


def ranges(dimensions, context):
    return [(constant(high, context), constant(low, context)) for high, low in dimensions]


def span(bounds):
    width = 1
    for high, low in bounds:
        width *= abs(high - low) + 1
    return width


def strip(node):
    return node[2] if node[0] == "text" else node


# elaboration against the VCD scopes

class Design:
    def __init__(self, modules, variables, scope):
        self.modules = modules
        self.variables = variables
        self.scope = scope
        self.groups = []

    def lookup(self, name, scopes):
        for depth in range(len(scopes), -1, -1):
            path = ".".join([self.scope] + scopes[:depth] + [name])
            if path in self.variables or path + "[0]" in self.variables:
                return path
        return None

    def view(self, module, name, context, scopes):
        path = self.lookup(name, scopes)
        if path is None:
            raise KeyError(f"{'.'.join(scopes + [name])} is not in the VCD")
        packed, unpacked = module["declarations"].get(name, ([], []))
        return path, ranges(packed, context), ranges(unpacked, context)

    def elaborate(self, name, instance, overrides, parent):
        module = self.modules[name]
        context = {}
        for position, (parameter, default) in enumerate(module["parameters"]):
            value = overrides.get(parameter, overrides.get(position))
            context[parameter] = constant(value, parent) if value is not None else constant(default, context)
        self.walk(module, module["items"], instance, context, [])

    def walk(self, module, items, instance, context, labels):
        context = dict(context)
        for item in items:
            kind = item[0]
            if kind == "constant":
                context[item[1]] = constant(item[2], context)
            elif kind == "for":
                _, variable, start, condition, step, label, body = item
                value = constant(start, context)
                while constant(condition, {**context, variable: value}):
                    inner = {**context, variable: value}
                    self.walk(module, body, instance, inner, labels + [f"{label}[{value}]"] if label else labels)
                    match = re.fullmatch(rf"(?:{variable} ?(\+\+|--)|(\+\+|--) ?{variable}|{variable} ?([-+])= ?(\d+))",
                                         step)
                    if not match:
                        raise SyntaxError(f"genvar step '{step}' is not handled")
                    sign = 1 if "+" in (match.group(1) or match.group(2) or match.group(3)) else -1
                    value += sign * int(match.group(4) or 1)
            elif kind == "if":
                _, condition, chosen, other = item
                label, body = chosen if constant(condition, context) else other
                self.walk(module, body, instance, context, labels + [label] if label else labels)
            elif kind == "block":
                _, label, body = item
                self.walk(module, body, instance, context, labels + [label] if label else labels)
            elif kind == "instance" and item[1] in self.modules:
                self.elaborate(item[1], instance + labels + [item[2]], item[3], context)
            elif kind == "always_ff":
                _, edge, clock, body = item
                scopes = instance + labels
                clock_path = self.lookup(clock, scopes)
                if clock_path is None:
                    raise KeyError(f"clock {clock} of {'.'.join(scopes)} is not in the VCD")
                targets = {}
                collect_targets(body, targets, self, module, context, scopes)
                for key, (label, slices) in targets.items():
                    self.groups.append({
                        "name": label,
                        "module": module,
                        "clock": (self.variables[clock_path][0], edge),
                        "slices": slices,
                        "bits": sum(width for _, _, width in slices),
                        "enable": enable_of(body, key, self, module, context, scopes),
                        "context": context,
                        "scopes": scopes,
                    })


def select(design, module, node, context, scopes):
    """(label, [(code, offset, width)], key) of a register target, whole from the first index that is not constant."""
    node = strip(node)
    indices = []
    while node[0] in ("index", "range"):
        indices.insert(0, node)
        node = strip(node[1] if node[0] == "index" else node[2])
    path, packed, unpacked = design.view(module, node[1], context, scopes)
    chosen = []
    for index in indices:
        try:
            if index[0] == "range":
                break
            chosen.append(constant(index[2], context))
        except NotConstant:
            break
    fixed_unpacked = chosen[:len(unpacked)]
    fixed_packed = chosen[len(unpacked):]
    elements = [[]]
    for high, low in unpacked:
        elements = [element + [index] for element in elements for index in range(min(high, low), max(high, low) + 1)]
    slices = []
    for element in elements:
        if element[:len(fixed_unpacked)] != fixed_unpacked:
            continue
        variable = path + "".join(f"[{index}]" for index in element)
        code, width = design.variables[variable]
        if span(packed) != width:
            raise ValueError(f"{variable}: {width} bits in the VCD, {span(packed)} declared")
        offset = 0
        for level, index in enumerate(fixed_packed):
            high, low = packed[level]
            width //= abs(high - low) + 1
            offset += (index - low if high >= low else low - index) * width
        slices.append((code, offset, width))
    label = path[len(design.scope) + 1:] + "".join(f"[{index}]" for index in chosen)
    return label, slices, (path, tuple(chosen))


def collect_targets(statement, targets, design, module, context, scopes):
    kind = statement[0]
    if kind == "block":
        for inner in statement[1]:
            collect_targets(inner, targets, design, module, context, scopes)
    elif kind == "if":
        collect_targets(statement[2], targets, design, module, context, scopes)
        collect_targets(statement[3], targets, design, module, context, scopes)
    else:
        target = strip(statement[1])
        for part in target[1] if target[0] == "concat" else [target]:
            label, slices, key = select(design, module, part, context, scopes)
            targets[key] = (label, slices)


def enable_of(statement, key, design, module, context, scopes):
    """Condition under which the statement assigns the target: True, False or a tree of conditions."""
    kind = statement[0]
    if kind == "assign":
        target = strip(statement[1])
        parts = target[1] if target[0] == "concat" else [target]
        return any(select(design, module, part, context, scopes)[2] == key for part in parts)
    if kind == "block":
        found = False
        for inner in statement[1]:
            found = either(found, enable_of(inner, key, design, module, context, scopes))
        return found
    condition = ("condition", statement[1])
    chosen = enable_of(statement[2], key, design, module, context, scopes)
    other = enable_of(statement[3], key, design, module, context, scopes)
    if other is False:
        return both(condition, chosen)
    if chosen is False:
        return both(("not", condition), other)
    if chosen is True:
        return either(condition, other)
    if other is True:
        return either(("not", condition), chosen)
    return either(both(condition, chosen), both(("not", condition), other))


def both(left, right):
    if left is True or right is True:
        return right if left is True else left
    if left is False or right is False:
        return False
    return ("and", left, right)


def either(left, right):
    if left is False or right is False:
        return right if left is False else left
    if left is True or right is True:
        return True
    return ("or", left, right)


def describe(enable, inside=False):
    if enable is True:
        return "always"
    kind = enable[0]
    if kind == "condition":
        text = enable[1][1]
        return f"({text})" if inside and not re.fullmatch(r"[\w$]+(\[[\w$ +*-]+\])*", text) else text
    if kind == "not":
        return "!" + describe(enable[1], True)
    text = f" {'&' if kind == 'and' else '|'} ".join(describe(part, kind == "and") for part in enable[1:])
    return f"({text})" if inside else text


# enable evaluation

def compile_expression(node, design, module, context, scopes):
    """A function of the VCD values that returns (value, width)."""
    kind = node[0]
    if kind == "text":
        return compile_expression(node[2], design, module, context, scopes)
    try:
        value = constant(node, context)
        return lambda values: (value, 32)
    except NotConstant:
        pass
    if kind in ("name", "index", "range"):
        return compile_signal(node, design, module, context, scopes)
    if kind == "cast":
        inner = compile_expression(node[2], design, module, context, scopes)
        width = node[1]
        return lambda values: (inner(values)[0] & ((1 << width) - 1), width)
    if kind == "unary":
        inner = compile_expression(node[2], design, module, context, scopes)
        operator = node[1]

        def unary(values):
            value, width = inner(values)
            mask = (1 << width) - 1
            if operator in ("~", "-", "+"):
                return {"~": ~value, "-": -value, "+": value}[operator] & mask, width
            if operator == "!":
                return int(value == 0), 1
            if operator in ("&", "~&"):
                result = int(value == mask)
            elif operator in ("|", "~|"):
                result = int(value != 0)
            else:
                result = value.bit_count() & 1
            return result ^ operator.startswith("~"), 1
        return unary
    if kind == "binary":
        left = compile_expression(node[2], design, module, context, scopes)
        right = compile_expression(node[3], design, module, context, scopes)
        operation = OPERATIONS[node[1]]
        single = node[1] in COMPARISONS

        def binary(values):
            first, first_width = left(values)
            second, second_width = right(values)
            if single:
                return operation(first, second), 1
            width = max(first_width, second_width)
            return operation(first, second) & ((1 << width) - 1), width
        return binary
    if kind == "?":
        test = compile_expression(node[1], design, module, context, scopes)
        chosen = compile_expression(node[2], design, module, context, scopes)
        other = compile_expression(node[3], design, module, context, scopes)
        return lambda values: chosen(values) if test(values)[0] else other(values)
    if kind in ("concat", "repeat"):
        count = constant(node[1], context) if kind == "repeat" else 1
        parts = [compile_expression(part, design, module, context, scopes)
                 for part in (node[1] if kind == "concat" else [node[2]])]

        def concat(values):
            result, total = 0, 0
            for _ in range(count):
                for part in parts:
                    value, width = part(values)
                    result = (result << width) | (value & ((1 << width) - 1))
                    total += width
            return result, total
        return concat
    raise SyntaxError(f"{kind} is not handled in an enable")


def compile_signal(node, design, module, context, scopes):
    selects = []
    while node[0] in ("index", "range", "text"):
        if node[0] != "text":
            selects.insert(0, node)
        node = node[1] if node[0] == "index" else node[2]
    path, packed, unpacked = design.view(module, node[1], context, scopes)
    for _ in unpacked:
        if not selects or selects[0][0] != "index":
            raise SyntaxError(f"{path}: a whole unpacked array in an enable is not handled")
        path += f"[{constant(selects.pop(0)[2], context)}]"
    code, width = design.variables[path]
    bounds = packed or [(width - 1, 0)]
    steps = []
    for level, selection in enumerate(selects):
        high, low = bounds[level]
        width //= abs(high - low) + 1
        if selection[0] == "index":
            steps.append((compile_expression(selection[2], design, module, context, scopes), low, width))
            continue
        _, part, _, first, second = selection
        if part == ":":
            bottom = constant(second, context)
            steps.append((lambda values, bottom=bottom: (bottom, 32), low, width))
            width *= constant(first, context) - bottom + 1
        else:
            start = compile_expression(first, design, module, context, scopes)
            count = constant(second, context)
            if part == "-:":
                start = (lambda values, start=start, count=count: (start(values)[0] - count + 1, 32))
            steps.append((start, low, width))
            width *= count
        break
    mask = (1 << width) - 1

    def signal(values):
        offset = 0
        for index, low, size in steps:
            offset += (index(values)[0] - low) * size
        return (values[code] >> offset) & mask, width
    return signal


def compile_enable(enable, group, design):
    if enable is True:
        return lambda values: True
    kind = enable[0]
    if kind == "condition":
        expression = compile_expression(enable[1], design, group["module"], group["context"], group["scopes"])
        return lambda values: expression(values)[0] != 0
    if kind == "not":
        inner = compile_enable(enable[1], group, design)
        return lambda values: not inner(values)
    left = compile_enable(enable[1], group, design)
    right = compile_enable(enable[2], group, design)
    if kind == "and":
        return lambda values: left(values) and right(values)
    return lambda values: left(values) or right(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--log", help="bench output with the FIGURE lines of the window")
    parser.add_argument("--from-figure", default="sustained_start_ns")
    parser.add_argument("--to-figure", default="sustained_end_ns")
    parser.add_argument("--start-ns", type=float)
    parser.add_argument("--end-ns", type=float)
    parser.add_argument("--scope", help="VCD scope of the top instance, found from its instances if not given")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--output", help="table file, standard output if not given")
    arguments = parser.parse_args()

    # window
    start_ns, end_ns = arguments.start_ns, arguments.end_ns
    if arguments.log:
        found = dict(re.findall(r"^FIGURE (\w+) (\S+)", Path(arguments.log).read_text(), re.M))
        start_ns = float(found[arguments.from_figure]) if start_ns is None else start_ns
        end_ns = float(found[arguments.to_figure]) if end_ns is None else end_ns
    if start_ns is None or end_ns is None:
        parser.error("give --log or both --start-ns and --end-ns")

    # RTL
    design_file = Path(arguments.design)
    setup = json.loads(design_file.read_text())
    modules = {}
    for name in setup["files"]:
        source = Parser((design_file.parent / name).read_text(), name)
        while source.peek():
            if source.peek() == "module":
                module = source.module()
                modules[module["name"]] = module
            else:
                source.take()
    top = setup["top"]

    with open(arguments.vcd) as handle:
        # header
        variables = {}
        scopes = []
        timescale = None
        words = []
        for line in handle:
            words += line.split()
            if not words or words[-1] != "$end":
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                variables[".".join(scopes + [words[4]])] = (words[3], int(words[2]))
            elif words[0] == "$timescale":
                number, unit = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(words[1:-1])).groups()
                timescale = int(number) * {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3,
                                           "fs": 1}[unit]
            elif words[0] == "$enddefinitions":
                break
            words = []

        scope = arguments.scope
        if scope is None:
            children = [item[2] for item in modules[top]["items"] if item[0] == "instance" and item[1] in modules]
            candidates = {path.rsplit(".", 2)[0] for path in variables
                          if path.count(".") >= 2 and path.rsplit(".", 2)[1] == children[0]}
            candidates = [path for path in candidates
                          if all(any(name.startswith(f"{path}.{child}.") for name in variables) for child in children)]
            if len(candidates) != 1:
                sys.exit(f"cannot tell the scope of {top} in the VCD ({candidates}), give --scope")
            scope = candidates[0]

        design = Design(modules, variables, scope)
        design.elaborate(top, [], {}, {})
        groups = design.groups
        for group in groups:
            group.update(test=compile_enable(group["enable"], group, design), last=None, changes=0, toggles=0,
                         enabled=0, edges=0, loaded=False, stray=0)
        clocks = {group["clock"]: [] for group in groups}
        for group in groups:
            clocks[group["clock"]].append(group)
        counted = dict.fromkeys(clocks, 0)

        # values over the window, sampled just before each active clock edge
        values = dict.fromkeys((code for code, _ in variables.values()), 0)
        start, end = round(start_ns * 1e6 / timescale), round(end_ns * 1e6 / timescale)
        time = 0
        pending = []

        def current(group):
            result = 0
            for code, offset, width in group["slices"]:
                result = (result << width) | ((values[code] >> offset) & ((1 << width) - 1))
            return result

        def compare(group):
            value = current(group)
            if group["last"] is not None:
                difference = value ^ group["last"]
                group["changes"] += difference != 0
                group["toggles"] += difference.bit_count()
                group["stray"] += difference != 0 and not group["loaded"]
            group["last"] = value

        def settle():
            if start < time <= end:
                for code, value in pending:
                    clock = (code, "posedge" if value else "negedge")
                    if values[code] != value and clock in clocks:
                        counted[clock] += 1
                        for group in clocks[clock]:
                            compare(group)
                            group["loaded"] = bool(group["test"](values))
                            group["enabled"] += group["loaded"]
                            group["edges"] += 1
            for code, value in pending:
                values[code] = value
            pending.clear()

        for line in handle:
            if line[0] == "#":
                settle()
                time = int(line[1:])
                if time > end:
                    break
            elif line[0] in "bB":
                bits, code = line[1:].split()
                pending.append((code, int(bits.translate(str.maketrans("xXzZ", "0000")), 2)))
            elif line[0] in "01xXzZ":
                pending.append((line[1:].strip(), int(line[0] == "1")))
        else:
            settle()
        for group in groups:
            compare(group)

    clock_names = {}
    for path, (code, _) in sorted(variables.items(), key=lambda item: (item[0].count("."), item[0])):
        for clock in clocks:
            if clock[0] == code and path.startswith(scope + ".") and clock not in clock_names:
                clock_names[clock] = path[len(scope) + 1:] + ("" if clock[1] == "posedge" else " (falling)")

    rows = []
    for group in groups:
        edges = group["edges"] or 1
        rows.append({
            "name": group["name"],
            "clock": clock_names[group["clock"]],
            "bits": group["bits"],
            "change": group["changes"] / edges,
            "toggle": group["toggles"] / (edges * group["bits"]),
            "enable": group["enabled"] / edges,
            "always": group["enable"] is True,
            "condition": describe(group["enable"]),
            "stray": group["stray"],
        })
    rows.sort(key=lambda row: (-row["bits"], row["name"]))

    # table
    lines = [f"window {start_ns:.3f} to {end_ns:.3f} ns ({arguments.from_figure} to {arguments.to_figure})"]
    for clock, name in sorted(clock_names.items(), key=lambda item: item[1]):
        lines.append(f"clock {name}: {counted[clock]} active edges in the window")
    lines.append("")
    width = max(len(row["name"]) for row in rows)
    lines.append(f"{'register group':<{width}}  {'clock':<8} {'bits':>5} {'change%':>8} {'toggle%':>8} "
                 f"{'enable%':>8}  load enable")
    for row in rows:
        enable = "-" if row["always"] else f"{100 * row['enable']:.2f}"
        lines.append(f"{row['name']:<{width}}  {row['clock']:<8} {row['bits']:>5} {100 * row['change']:>8.2f} "
                     f"{100 * row['toggle']:>8.2f} {enable:>8}  {row['condition']}")

    # totals
    lines += ["", f"groups {len(rows)}, flop bits {sum(row['bits'] for row in rows)}"]
    for clock in sorted({row["clock"] for row in rows}):
        lines.append(f"  on {clock}: {sum(row['bits'] for row in rows if row['clock'] == clock)} bits")
    free = [row for row in rows if row["always"]]
    lines.append(f"  without a load enable: {sum(row['bits'] for row in free)} bits in {len(free)} groups "
                 "(enable% '-', loaded on every edge)")
    stray = [row["name"] for row in rows if row["stray"]]
    lines.append("changes with the load enable low: " + (", ".join(stray) if stray else "none"))

    lines += ["", f"{'rate below':<12} {'by enable':>16} {'by change':>16} {'enable, else change':>22}"]
    for limit in (0.25, 0.50):
        by_enable = [row for row in rows if not row["always"] and row["enable"] < limit]
        by_change = [row for row in rows if row["change"] < limit]
        by_either = [row for row in rows if (row["change"] if row["always"] else row["enable"]) < limit]
        cells = [f"{sum(row['bits'] for row in chosen)} ({len(chosen)})"
                 for chosen in (by_enable, by_change, by_either)]
        lines.append(f"{100 * limit:>9.0f}%   {cells[0]:>16} {cells[1]:>16} {cells[2]:>22}")
    lines.append("bits (groups)")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
