#!/usr/bin/env python3
# BIST sequence in SVF

import argparse
import ast
import itertools
import math
import os
import re
import sys

COUNT_BITS = 16

# Core cycles from the start edge to the freeze with every port idle: the
# March's 10 operations on each of 2,048 words, then closing, settling and draining.
MARCH_CYCLES = 10 * 2048
IDLE_START_CYCLES = 20496
COUNT_LIMIT = 24999

# Ones shifted behind BIST_STATUS, which must come out after its last bit
LENGTH_PROBE = 16

FAIL_NET = "bist_fail"
MACRO_PREFIX = "fakeram"

# The TAP, the ports of its status fields and the registers of its capture
TAP_MODULE = "tap"
DONE_PORT = "bist_done"
COUNT_PORT = "bist_count"
STATUS_ITEM = "IR_BIST_STATUS"
CAPTURE_NET = "dr_capture"
LAST_NET = "dr_last"

# Names by which the writer finds the TAP's IDCODE, control bits and states
IDCODE_PARAM = "IDCODE_VALUE"
START_PORT = "bist_start"
CLEAR_PORT = "bist_clear"
CAPTURE_IR_STATE = "CAPTURE_IR"
UPDATE_DR_STATE = "UPDATE_DR"

# A sized or unsized based number, such as 4'b1001 or 'h15E0_1001
BASED_NUMBER = re.compile(r"(?<![\w'])(\d*)\s*'([bBoOdDhH])\s*([0-9a-fA-F_xXzZ?]+)\b")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}

# Node types of a constant expression that the writer evaluates
CONSTANT_NODES = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Compare, ast.BoolOp, ast.Constant,
                  ast.Add, ast.Sub, ast.Mult, ast.FloorDiv, ast.Mod, ast.USub, ast.UAdd,
                  ast.Eq, ast.NotEq, ast.Lt, ast.LtE, ast.Gt, ast.GtE, ast.And, ast.Or)


def fail(message):
    sys.exit(f"bist_svf: {message}")


def blank_comments(text):
    # Keep every newline, so that a position still gives its line
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def last_character(text, position):
    index = position - 1
    while index >= 0 and text[index].isspace():
        index -= 1
    return index


def word_before(text, position):
    end = last_character(text, position) + 1
    start = end
    while start > 0 and (text[start - 1].isalnum() or text[start - 1] == "_"):
        start -= 1
    return text[start:end], start


def matching_open(text, position):
    depth = 0
    for index in range(position, -1, -1):
        if text[index] == ")":
            depth += 1
        elif text[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    return None


def matching_close(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def enclosing_open(text, position):
    depth = 0
    for index in range(position - 1, -1, -1):
        if text[index] == ")":
            depth += 1
        elif text[index] == "(":
            if depth == 0:
                return index
            depth -= 1
    return None


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def expression_at(text, position):
    # Read up to a comma, semicolon or closing parenthesis at the same depth
    depth = 0
    for index in range(position, len(text)):
        character = text[index]
        if character == "(":
            depth += 1
        elif character == ")" and depth > 0:
            depth -= 1
        elif character in ",;)" and depth == 0:
            return text[position:index]
    return text[position:]


class Unit:
    # One module or package, blanked outside its own lines
    def __init__(self, path, kind, name):
        with open(path) as source:
            text = blank_comments(source.read())
        match = re.search(rf"\b{kind}\s+{name}\b.*?\bend{kind}\b", text, re.S)
        if not match:
            fail(f"no {kind} {name} in {path}")
        self.path = path
        self.name = name
        self.text = re.sub(r"[^\n]", " ", text[:match.start()]) + match.group(0)
        self.blocks = find_blocks(self)

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"


class Block:
    # A begin-end block and the generate statement that opens it
    def __init__(self, unit, opening, end):
        text = unit.text
        self.start = opening.start()
        self.end = end
        self.label = opening.group(2)
        self.kind = "other"
        self.condition = None
        self.condition_at = None
        self.else_at = None
        before = last_character(text, self.start)
        if before >= 0 and text[before] == ")":
            open_at = matching_open(text, before)
            keyword, keyword_at = word_before(text, open_at) if open_at is not None else ("", 0)
            if keyword in ("for", "if"):
                self.kind = keyword
                self.condition = text[open_at + 1:before]
                self.condition_at = open_at
                previous, previous_at = word_before(text, keyword_at)
                if keyword == "if" and previous == "else":
                    self.kind = "else if"
                    self.else_at = previous_at
        elif text[max(0, before - 3):before + 1] == "else" and word_before(text, before + 1)[0] == "else":
            self.kind = "else"
            self.else_at = before - 3


def find_blocks(unit):
    found, stack = [], []
    for match in re.finditer(r"\b(begin|end)\b(?:\s*:\s*(\w+))?", unit.text):
        if match.group(1) == "begin":
            stack.append(match)
        elif not stack:
            fail(f"{unit.where(match.start())}: end without begin")
        else:
            found.append(Block(unit, stack.pop(), match.end()))
    if stack:
        fail(f"{unit.where(stack[-1].start())}: begin without end")
    return found


class Design:
    # Modules and packages of the RTL, read when first needed
    def __init__(self, top_path, directories):
        self.top = os.path.splitext(os.path.basename(top_path))[0]
        self.top_path = top_path
        self.directories = directories
        self.units = {}
        self.packages = {}

    def unit(self, kind, name):
        if (kind, name) not in self.units:
            if kind == "module" and name == self.top:
                path = self.top_path
            else:
                paths = [os.path.join(directory, f"{name}.sv") for directory in self.directories]
                path = next((path for path in paths if os.path.isfile(path)), None)
                if path is None:
                    fail(f"no {name}.sv in {', '.join(self.directories)}")
            self.units[(kind, name)] = Unit(path, kind, name)
        return self.units[(kind, name)]

    def package(self, name):
        if name not in self.packages:
            self.packages[name] = Scope(self, "package", name)
        return self.packages[name]


class Scope:
    # Parameter values of one instance of a module, with its loops' genvars
    def __init__(self, design, kind, name, values=None, overrides=None):
        self.design = design
        self.kind = kind
        self.unit = design.unit(kind, name)
        self.values = dict(values or {})
        self.overrides = dict(overrides or {})

    def within(self, values):
        return Scope(self.design, self.kind, self.unit.name, {**self.values, **values}, self.overrides)

    def declaration(self, name):
        return re.search(rf"\b(?:localparam|parameter)\b[^;=]*?\b{name}\s*=(?!=)", self.unit.text)

    def value(self, name):
        if name in self.values:
            return self.values[name]

        # Take an override before the default, then the unit's own, then an import
        if name in self.overrides:
            parent, expression, position = self.overrides[name]
            value = parent.evaluate(expression, position)
        elif "::" in name:
            package, item = name.split("::", 1)
            value = self.design.package(package).value(item)
        elif self.declaration(name):
            match = self.declaration(name)
            value = self.evaluate(expression_at(self.unit.text, match.end()), match.end())
        else:
            packages = re.findall(r"\bimport\s+(\w+)::\*\s*;", self.unit.text)
            holders = [self.design.package(package) for package in packages]
            holder = next((scope for scope in holders if scope.declaration(name)), None)
            if holder is None:
                fail(f"{self.unit.path}: no value for {name} in {self.kind} {self.unit.name}")
            value = holder.value(name)
        self.values[name] = value
        return value

    def evaluate(self, expression, position):
        # Integer constants only: names, numbers, arithmetic and compares
        text = " ".join(expression.split())
        text = BASED_NUMBER.sub(lambda match: str(self.based_number(match, position)), text)
        if not re.fullmatch(r"[\w\s:+\-*/%()<>=!&|]+", text):
            fail(f"{self.unit.where(position)}: cannot evaluate {text}")
        python = re.sub(r"(?<![\w:])[A-Za-z_]\w*(?:::\w+)?", lambda match: str(self.value(match.group(0))), text)
        python = python.replace("&&", " and ").replace("||", " or ").replace("/", "//")
        try:
            tree = ast.parse(python, mode="eval")
        except SyntaxError:
            fail(f"{self.unit.where(position)}: cannot evaluate {text}")
        for node in ast.walk(tree):
            if not isinstance(node, CONSTANT_NODES) or (isinstance(node, ast.Constant) and type(node.value) is not int):
                fail(f"{self.unit.where(position)}: cannot evaluate {text}")
        try:
            return int(eval(compile(tree, self.unit.path, "eval"), {"__builtins__": {}}))
        except ArithmeticError:
            fail(f"{self.unit.where(position)}: cannot evaluate {text}")


    def based_number(self, match, position):
        size, base, digits = match.groups()
        digits = digits.replace("_", "")
        try:
            value = int(digits, BASES[base.lower()])
        except ValueError:
            fail(f"{self.unit.where(position)}: cannot evaluate {match.group(0)}")
        if size and value >> int(size):
            fail(f"{self.unit.where(position)}: {match.group(0)} does not fit in {size} bits")
        return value


def branch_built(scope, block):
    # A generate branch is built if its condition holds and none before it in the chain does
    text = scope.unit.text
    if block.kind != "else" and not scope.evaluate(block.condition, block.condition_at):
        return False
    while block.else_at is not None:
        else_at = block.else_at
        block = next((other for other in scope.unit.blocks
                      if other.end <= else_at and not text[other.end:else_at].strip()), None)
        if block is None or block.kind not in ("if", "else if"):
            fail(f"{scope.unit.where(else_at)}: cannot read the generate if before this else")
        if scope.evaluate(block.condition, block.condition_at):
            return False
    return True


def placements(scope, position):
    # Every copy of the item at position that the generate blocks around it build, with its path
    around = sorted((block for block in scope.unit.blocks if block.start < position < block.end),
                    key=lambda block: block.start)
    copies = [(scope, "")]
    for block in around:
        if block.kind == "other" or not block.label:
            fail(f"{scope.unit.where(block.start)}: cannot name the block around {scope.unit.where(position)}")
        built = []
        for inner, path in copies:
            if block.kind == "for":
                loop = re.fullmatch(r"\s*genvar\s+(\w+)\s*=([^;]+);\s*\1\s*<([^;]+);\s*\1\s*\+\+\s*", block.condition)
                if not loop:
                    fail(f"{scope.unit.where(block.start)}: cannot read the loop ({' '.join(block.condition.split())})")
                first = inner.evaluate(loop.group(2), block.condition_at)
                limit = inner.evaluate(loop.group(3), block.condition_at)
                for value in range(first, limit):
                    built.append((inner.within({loop.group(1): value}), f"{path}{block.label}[{value}]."))
            elif branch_built(inner, block):
                built.append((inner, f"{path}{block.label}."))
        copies = built
    return copies


def net_width(scope, net):
    pattern = rf"\b(?:(?:input|output|inout)\s+)?(?:logic|wire|reg)\s*(?:\[([^\]]*)\])?\s*\b{net}\s*[,;)]"
    declarations = list(re.finditer(pattern, scope.unit.text))
    if len(declarations) != 1:
        fail(f"{scope.unit.path}: {len(declarations)} declarations of {net} in {scope.unit.name}, not one")
    declaration = declarations[0]
    if declaration.group(1) is None:
        return 1, declaration
    bounds = re.fullmatch(r"(.+?)(?<!:):(?!:)(.+)", declaration.group(1))
    if not bounds:
        fail(f"{scope.unit.where(declaration.start())}: cannot read the range of {net}")
    high = scope.evaluate(bounds.group(1), declaration.start())
    low = scope.evaluate(bounds.group(2), declaration.start())
    if low != 0 or high < low:
        fail(f"{scope.unit.where(declaration.start())}: {net} is [{high}:{low}], not [N-1:0]")
    return high + 1, declaration


def port_direction(design, module, port):
    unit = design.unit("module", module)
    pattern = rf"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*\b{port}\s*[,)]"
    directions = re.findall(pattern, unit.text)
    if len(directions) != 1:
        fail(f"{unit.path}: cannot find the direction of port {port} of {module}")
    return directions[0]


def port_connection(text, position):
    # The instance and port whose named connection holds position, or None
    inner = enclosing_open(text, position)
    if inner is None:
        return None
    dot = last_character(text, word_before(text, inner)[1])
    port = word_before(text, inner)[0]
    if not port or dot < 0 or text[dot] != ".":
        return None
    outer = enclosing_open(text, inner)
    if outer is None:
        return None
    instance, instance_at = word_before(text, outer)
    before = last_character(text, instance_at)
    parameters = ""
    if before >= 0 and text[before] == ")":
        open_at = matching_open(text, before)
        hash_at = last_character(text, open_at) if open_at is not None else -1
        if hash_at < 0 or text[hash_at] != "#":
            return None
        parameters = text[open_at + 1:before]
        module = word_before(text, hash_at)[0]
    else:
        module = word_before(text, instance_at)[0]
    if not instance or not module:
        return None
    close = matching_close(text, inner)
    if close is None:
        return None
    return module, instance, port, parameters, " ".join(text[inner + 1:close].split()), outer


def selected_bits(scope, select, width, position):
    if select is None:
        bits = list(range(width))
    elif "+:" in select:
        base, count = select.split("+:", 1)
        first = scope.evaluate(base, position)
        bits = list(range(first, first + scope.evaluate(count, position)))
    elif re.fullmatch(r"(.+?)(?<!:):(?!:)(.+)", select):
        high, low = re.fullmatch(r"(.+?)(?<!:):(?!:)(.+)", select).groups()
        bits = list(range(scope.evaluate(low, position), scope.evaluate(high, position) + 1))
    else:
        bits = [scope.evaluate(select, position)]
    if not bits or min(bits) < 0 or max(bits) >= width:
        fail(f"{scope.unit.where(position)}: [{select}] selects bits outside 0 to {width - 1}")
    return bits


def instance_scope(scope, module, parameters, position):
    # The scope of an instance, with the parameters that it overrides
    overrides = {}
    for item in split_top_level(parameters):
        override = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", item, re.S)
        if not override:
            fail(f"{scope.unit.where(position)}: cannot read the parameter ({' '.join(item.split())}) of {module}")
        overrides[override.group(1)] = (scope, override.group(2), position)
    return Scope(scope.design, "module", module, overrides=overrides)


def memory_macro(scope, net, width):
    # A module that drives its fail bit itself must hold exactly one macro
    text = scope.unit.text
    if width != 1:
        fail(f"{scope.unit.path}: {scope.unit.name} drives {width} bits of {net} itself, with no memory below")
    macros = []
    for match in re.finditer(rf"\b({MACRO_PREFIX}\w*)\s+(\w+)\s*\(", text):
        for inner, path in placements(scope, match.start()):
            macros.append((f"{path}{match.group(2)}", match.group(1)))
    if len(macros) != 1:
        fail(f"{scope.unit.path}: {scope.unit.name} builds {len(macros)} macros, so its {net} names none")
    return {0: macros[0]}


def macro_bits(scope, net):
    # The macro behind each bit of net, as (instance path, cell) by bit number
    text = scope.unit.text
    width, declaration = net_width(scope, net)
    implicit = re.search(rf"\.\*|\.{net}\s*[,)]", text)
    if implicit:
        fail(f"{scope.unit.where(implicit.start())}: implicit port connections are not read")

    # Follow each connection to an output of an instance
    drivers, uses = {}, []
    for occurrence in re.finditer(rf"\b{net}\b", text):
        if declaration.start() <= occurrence.start() < declaration.end():
            continue
        before = last_character(text, occurrence.start())
        if before >= 0 and text[before] == ".":
            continue
        connection = port_connection(text, occurrence.start())
        if connection is None:
            uses.append(occurrence.start())
            continue
        module, instance, port, parameters, wiring, position = connection
        where = scope.unit.where(position)
        direction = port_direction(scope.design, module, port)
        if direction == "input":
            continue
        if direction != "output":
            fail(f"{where}: {instance}.{port} is an {direction}")
        select = re.fullmatch(rf"{net}\s*(?:\[(.+)\])?", wiring)
        if not select:
            fail(f"{where}: cannot read the connection ({wiring}) of {instance}.{port}")
        for inner, path in placements(scope, position):
            child = instance_scope(inner, module, parameters, position)
            bits = selected_bits(inner, select.group(1), width, position)
            child_width = net_width(child, port)[0]
            if child_width != len(bits):
                fail(f"{where}: {path}{instance}.{port} has {child_width} bits, wired to {len(bits)}")
            for child_bit, (macro, cell) in macro_bits(child, port).items():
                bit = bits[child_bit]
                if bit in drivers:
                    fail(f"{where}: bit {bit} of {net} in {scope.unit.name} is driven twice, "
                         f"by {drivers[bit][0]} and {path}{instance}.{macro}")
                drivers[bit] = (f"{path}{instance}.{macro}", cell)
    if not drivers:
        return memory_macro(scope, net, width)

    # A module whose instances drive the net must do nothing else with it
    if uses:
        fail(f"{scope.unit.where(uses[0])}: {net} of {scope.unit.name} is used outside the port connections")
    missing = [bit for bit in range(width) if bit not in drivers]
    if missing:
        fail(f"{scope.unit.where(declaration.start())}: bits {missing} of {net} in {scope.unit.name} "
             f"come from no memory")
    return drivers


def assignments(unit):
    # Every assignment at statement level, as (target, its position, source, its position)
    if hasattr(unit, "assignments"):
        return unit.assignments
    text = unit.text
    found, depth, index = [], 0, 0
    while index < len(text):
        character = text[index]
        previous = text[index - 1] if index else ""
        following = text[index + 1:index + 2]
        length = 0
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and text.startswith("<=", index) and previous not in "<>=!" \
                and text[index + 2:index + 3] != "=":
            length = 2
        elif depth == 0 and character == "=" and previous not in "=!" and following != "=" \
                and (previous not in "<>" or text[index - 2] == previous):
            length = 1
        elif depth == 0 and text.startswith(("++", "--"), index):
            length = 2
        if not length:
            index += 1
            continue

        # Take the target just before the operator; a compound operator or an
        # increment is kept as an expression, so that a path through it stops.
        operator_at = index
        if character == "=" and previous in "+-*/%&|^<>":
            operator_at = index - 1
            while operator_at > 0 and text[operator_at - 1] in "<>":
                operator_at -= 1
        window = text[max(0, operator_at - 400):operator_at]
        target = re.search(r"(\{[^;{}]*\}|\b\w+(?:\s*\[[^\]]*\])*)\s*$", window)
        raw = window.rsplit(";", 1)[-1]
        source_at = index + length
        end = source_at
        while end < len(text) and not (text[end] == ";" and depth == 0):
            depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(text[end], 0)
            end += 1
        source = text[source_at:end]
        if operator_at != index or character in "+-":
            source = f"{text[operator_at:source_at]} {source}"

        # Keep a target that cannot be read whole, so that a net in it stops the path
        if target:
            target_at = operator_at - len(window) + target.start()
            target = target.group(1)
        else:
            target_at = operator_at - len(raw)
            target = raw
        found.append((" ".join(target.split()), target_at, " ".join(source.split()), source_at))
        index = end + 1
    unit.assignments = found
    return found


def own_direction(unit, net):
    pattern = rf"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*\b{net}\s*[,)]"
    directions = re.findall(pattern, unit.text)
    if len(directions) > 1:
        fail(f"{unit.path}: {len(directions)} port declarations of {net} in {unit.name}")
    return directions[0] if directions else None


def connections(scope, instance, opening):
    # The named port connections of the instance whose list opens at opening
    text = scope.unit.text
    close = matching_close(text, opening)
    found, start = {}, opening + 1
    for item in split_top_level(text[opening + 1:close]):
        start = text.index(item, start)
        connection = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", item, re.S)
        if not connection:
            fail(f"{scope.unit.where(start)}: cannot read the connection ({' '.join(item.split())}) of {instance}")
        found[connection.group(1)] = (" ".join(connection.group(2).split()), start + connection.start(1))
        start += len(item)
    return found


def instances(scope, module):
    # Every instance of module in scope, as (name, parameters, opening of its port list)
    text = scope.unit.text
    found = []
    for match in re.finditer(rf"\b{module}\s*(#\s*\(|\w+\s*\()", text):
        parameters = ""
        opening = match.end() - 1
        if match.group(1).startswith("#"):
            close = matching_close(text, opening)
            parameters = text[opening + 1:close]
            name = re.match(r"\s*(\w+)\s*\(", text[close + 1:])
            if not name:
                fail(f"{scope.unit.where(match.start())}: cannot read the instance of {module}")
            instance = name.group(1)
            opening = close + name.end()
        else:
            instance = re.match(r"\w+", match.group(1)).group(0)
        found.append((instance, parameters, opening))
    return found


def drivers(scope, net):
    # What writes net in scope: an input port, assignments and instance outputs.
    # A clear to '0 moves no bit, so it is left out.
    unit = scope.unit
    text = unit.text
    found = []
    if own_direction(unit, net) == "input":
        found.append(("port", None, unit.where(0)))
    for target, target_at, source, source_at in assignments(unit):
        if not re.search(rf"\b{net}\b", target):
            continue
        if target != net:
            fail(f"{unit.where(target_at)}: {target} writes part of {net}, so its bit order cannot be followed")
        if source != "'0":
            found.append(("assign", (source, source_at), unit.where(target_at)))
    declaration = net_width(scope, net)[1]
    for occurrence in re.finditer(rf"\b{net}\b", text):
        if declaration.start() <= occurrence.start() < declaration.end():
            continue
        before = last_character(text, occurrence.start())
        if before >= 0 and text[before] == ".":
            continue
        connection = port_connection(text, occurrence.start())
        if connection is None:
            continue
        module, instance, port, parameters, wiring, opening = connection
        if port_direction(scope.design, module, port) == "input":
            continue
        if wiring != net:
            fail(f"{unit.where(opening)}: {instance}.{port} drives ({wiring}), not the whole of {net}")
        found.append(("instance", (module, instance, port, parameters, opening), unit.where(opening)))
    return found


def trace(scope, net, stop=None, seen=frozenset()):
    # The input ports (or the stop net) that net copies, least significant first, as (name, width)
    unit = scope.unit
    width = net_width(scope, net)[0]
    if net == stop:
        return [(net, width)]
    if (id(scope), net) in seen:
        fail(f"{unit.path}: {net} of {unit.name} is driven in a loop")
    seen = seen | {(id(scope), net)}
    found = drivers(scope, net)
    if len(found) != 1:
        places = ", ".join(where for kind, item, where in found) or "nowhere"
        fail(f"{unit.path}: {net} of {unit.name} has {len(found)} drivers, not one ({places})")
    kind, item, where = found[0]
    if kind == "port":
        return [(net, width)]

    # Follow an assignment in this scope, or an output down through its instance
    if kind == "assign":
        pieces = trace_expression(scope, *item, stop, seen)
    else:
        module, instance, port, parameters, opening = item
        built = placements(scope, opening)
        if len(built) != 1:
            fail(f"{where}: {instance} is built {len(built)} times, so its {port} is no single driver")
        inner = built[0][0]
        child = instance_scope(inner, module, parameters, opening)
        wiring = connections(scope, instance, opening)
        pieces = []
        for child_port, child_width in trace(child, port):
            if child_port not in wiring:
                fail(f"{where}: {instance}.{child_port} is not connected")
            expression, position = wiring[child_port]
            parent = trace_expression(inner, expression, position, stop, seen)
            if sum(piece[1] for piece in parent) != child_width:
                fail(f"{unit.where(position)}: {instance}.{child_port} has {child_width} bits, wired to ({expression})")
            pieces += parent
    if sum(piece[1] for piece in pieces) != width:
        fail(f"{where}: {net} of {unit.name} has {width} bits, driven by {sum(piece[1] for piece in pieces)}")
    return pieces


def split_braces(text):
    # Items of a concatenation split at its own commas, or None if its braces do not pair
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if depth < 0:
            return None
        if character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts if depth == 0 and all(part.strip() for part in parts) else None


def trace_expression(scope, expression, position, stop=None, seen=frozenset()):
    # Whole vectors and concatenations of them keep the bit order; nothing else is read
    text = " ".join(expression.split())
    where = scope.unit.where(position)
    items = split_braces(text[1:-1]) if text.startswith("{") and text.endswith("}") else None
    if items and not re.match(r"\s*(<<|>>|[\w']+\s*\{)", text[1:-1]):
        pieces = []
        for item in reversed(items):
            pieces += trace_expression(scope, item, position, stop, seen)
        return pieces
    if re.fullmatch(r"\w+", text) and not text[0].isdigit():
        return trace(scope, text, stop, seen)
    select = re.fullmatch(r"(\w+)\s*\[.*\]", text)
    if select:
        fail(f"{where}: ({text}) is part of {select.group(1)}, so its bit order cannot be followed")
    fail(f"{where}: cannot follow ({text}), since only whole vectors and their concatenations are read")


def tap_instance(top):
    # The one TAP that the top builds, as its scope, the scope around it, its name, port list and path
    built = [(instance, parameters, opening, copy) for instance, parameters, opening in instances(top, TAP_MODULE)
             for copy in placements(top, opening)]
    if len(built) != 1:
        fail(f"{top.unit.path}: {top.unit.name} builds {len(built)} instances of {TAP_MODULE}, not one")
    instance, parameters, opening, (inner, path) = built[0]
    return instance_scope(inner, TAP_MODULE, parameters, opening), inner, instance, opening, path


def captured_register(tap, block, label, register):
    # The capture of a data register's case item: its source, with its position, and its length
    inside = [item for item in assignments(tap.unit) if block.start < item[1] < block.end]
    captures = [item for item in inside if re.match(rf"{CAPTURE_NET}\b", item[0])]
    lasts = [item for item in inside if item[0] == LAST_NET]
    if len(captures) != 1 or len(lasts) != 1:
        fail(f"{tap.unit.where(block.start)}: {label} sets {CAPTURE_NET} {len(captures)} times "
             f"and {LAST_NET} {len(lasts)} times, not once each")
    target, target_at, source, source_at = captures[0]
    select = re.fullmatch(rf"{CAPTURE_NET}\s*(?:\[(.+)\])?", target)
    if not select:
        fail(f"{tap.unit.where(target_at)}: cannot read the capture target {target}")
    bits = selected_bits(tap, select.group(1), net_width(tap, CAPTURE_NET)[0], target_at)
    if bits != list(range(len(bits))):
        fail(f"{tap.unit.where(target_at)}: {register} is captured into bits {bits[-1]}:{bits[0]} "
             f"of {CAPTURE_NET}, not from bit 0")
    cast = re.fullmatch(r"\d+'\((.+)\)", lasts[0][2])
    shifted = tap.evaluate(cast.group(1) if cast else lasts[0][2], lasts[0][3]) + 1
    if shifted != len(bits):
        fail(f"{tap.unit.where(lasts[0][1])}: {register} shifts {shifted} bits but captures {len(bits)}")
    return source, source_at, shifted


def register_select(tap):
    # The case over the instruction whose items capture the data registers, as (label, block) items
    text = tap.unit.text
    selects = []
    for match in re.finditer(r"\bcase\s*\(", text):
        close = matching_close(text, match.end() - 1)
        depth, end = 0, None
        for word in re.finditer(r"\b(case[zx]?|endcase)\b", text[match.start():]):
            depth += 1 if word.group(1) != "endcase" else -1
            if depth == 0:
                end = match.start() + word.start()
                break
        if close is None or end is None:
            fail(f"{tap.unit.where(match.start())}: cannot read the case statement")
        items = []
        for item in re.finditer(r"(?<![\w:])(\w+)\s*:(?!:)\s*(?=begin\b)", text[close:end]):
            start = close + item.end()
            block = next((block for block in tap.unit.blocks if block.start == start), None)
            if block and item.group(1) != "default" and not any(other.start < start < other.end for label, other in items):
                items.append((item.group(1), block))
        capturing = any(re.match(rf"{CAPTURE_NET}\b", target) and block.start < target_at < block.end
                        for label, block in items for target, target_at, source, source_at in assignments(tap.unit))
        if capturing:
            selects.append((text[match.end():close].strip(), items))
    if len(selects) != 1:
        fail(f"{tap.unit.path}: {len(selects)} case statements of {TAP_MODULE} capture {CAPTURE_NET}, not one")
    return selects[0]


def only(found, message):
    if len(found) != 1:
        fail(message.replace("{count}", str(len(found))))
    return found[0]


def tap_codes(tap):
    # The instruction codes, IR length and capture, IDCODE and BIST_CTRL bits, as the TAP's RTL gives them
    unit = tap.unit
    text = unit.text
    selector, items = register_select(tap)
    labels = [label for label, block in items]
    if not re.fullmatch(r"\w+", selector):
        fail(f"{unit.path}: the data register select of {TAP_MODULE} is over ({selector}), not a register")
    if STATUS_ITEM not in labels:
        fail(f"{unit.path}: {STATUS_ITEM} is no item of the data register select case ({selector})")

    # Find the instruction shift register that loads the instruction
    loads = {source for target, target_at, source, source_at in assignments(unit)
             if target == selector and re.fullmatch(r"\w+", source) and not tap.declaration(source)}
    shift_register = only(sorted(loads), f"{unit.path}: cannot read the IR length, since {selector} of {TAP_MODULE} "
                                         f"is loaded from {{count}} registers {sorted(loads)}, not one shift register")
    ir_length = net_width(tap, shift_register)[0]
    if net_width(tap, selector)[0] != ir_length:
        fail(f"{unit.path}: cannot read the IR length, since {selector} has {net_width(tap, selector)[0]} bits "
             f"and {shift_register} {ir_length}")

    # Read the IR capture value from the Capture-IR state's load of the shift register
    captures = []
    for state in re.finditer(rf"(?<![\w:]){CAPTURE_IR_STATE}\s*:(?!:)\s*", text):
        block = next((block for block in unit.blocks if block.start == state.end()), None)
        captures += [(source, source_at) for target, target_at, source, source_at in assignments(unit)
                     if target == shift_register and (target_at == state.end() or
                                                      block and block.start < target_at < block.end)]
    source, source_at = only(captures, f"{unit.path}: cannot read the IR capture value, since {{count}} "
                                       f"{CAPTURE_IR_STATE} items load {shift_register}, not one")
    ir_capture = constant(tap, source, source_at, "the IR capture value")

    # Find the IDCODE and BIST_CTRL items by what they capture
    registers = {}
    for label, block in items:
        inside = [item for item in assignments(unit) if block.start < item[1] < block.end
                  and re.match(rf"{CAPTURE_NET}\b", item[0])]
        if any(source == IDCODE_PARAM for target, target_at, source, source_at in inside):
            registers.setdefault("IDCODE", []).append((label, block))
        if any(re.search(rf"\b{START_PORT}\b", source) and re.search(rf"\b{CLEAR_PORT}\b", source)
               for target, target_at, source, source_at in inside):
            registers.setdefault("BIST_CTRL", []).append((label, block))
    codes = {}
    for register, what in (("IDCODE", IDCODE_PARAM), ("BIST_CTRL", f"{{{CLEAR_PORT}, {START_PORT}}}")):
        label, block = only(registers.get(register, []), f"{unit.path}: {{count}} items of the data register "
                                                         f"select capture {what}, not one")
        codes[register] = (label, block)
    codes["BIST_STATUS"] = next((label, block) for label, block in items if label == STATUS_ITEM)

    # Take each code from the item's label and check that they fit and differ
    values = {}
    for register, (label, block) in codes.items():
        values[register] = constant(tap, label, block.start, f"the code of {register}")
        if values[register] >> ir_length:
            fail(f"{unit.where(block.start)}: the code {label} of {register} is {values[register]:b}, "
                 f"longer than the IR of {ir_length} bits")
    if ir_capture >> ir_length:
        fail(f"{unit.path}: the IR capture value {ir_capture:b} is longer than the IR of {ir_length} bits")
    for first, second in itertools.combinations(values, 2):
        if values[first] == values[second]:
            fail(f"{unit.path}: {first} and {second} share the code {values[first]:0{ir_length}b}")

    # Read IDCODE and its length
    label, block = codes["IDCODE"]
    source, source_at, idcode_length = captured_register(tap, block, label, "IDCODE")
    idcode = constant(tap, IDCODE_PARAM, source_at, "IDCODE")
    if idcode >> idcode_length:
        fail(f"{unit.path}: {IDCODE_PARAM} {idcode:X} is longer than the IDCODE register of {idcode_length} bits")

    # Place start and clear in the capture of BIST_CTRL
    label, block = codes["BIST_CTRL"]
    source, source_at, control_length = captured_register(tap, block, label, "BIST_CTRL")
    pieces = split_braces(source[1:-1]) if source.startswith("{") and source.endswith("}") else None
    if not pieces or sorted(piece.strip() for piece in pieces) != sorted((START_PORT, CLEAR_PORT)):
        fail(f"{unit.where(source_at)}: cannot read the capture of BIST_CTRL ({source}), "
             f"which must concatenate {START_PORT} and {CLEAR_PORT} alone")
    captured = {piece.strip(): bit for bit, piece in enumerate(reversed(pieces))}

    # Read the write of start and clear at Update-DR and hold it to the capture
    shifts = sorted({target for target, target_at, source, source_at in assignments(unit) if source == CAPTURE_NET})
    data_shift = only(shifts, f"{unit.path}: {CAPTURE_NET} loads {{count}} registers ({', '.join(shifts)}), "
                              f"not one data shift register")
    written = {}
    for port in (START_PORT, CLEAR_PORT):
        writes = [(source, target_at) for target, target_at, source, source_at in assignments(unit)
                  if target == port and re.fullmatch(rf"{data_shift}\s*\[.+\]", source)]
        source, target_at = only(writes, f"{unit.path}: cannot read the Update-DR write of {port}, since "
                                         f"{{count}} assignments copy it from {data_shift}, not one")
        around = max((block for block in unit.blocks if block.start < target_at < block.end),
                     key=lambda block: block.start, default=None)
        condition = around.condition if around and around.condition else ""
        if not (re.search(rf"\b{UPDATE_DR_STATE}\b", condition) and re.search(rf"\b{label}\b", condition)):
            fail(f"{unit.where(target_at)}: the write of {port} ({source}) is not made at {UPDATE_DR_STATE} "
                 f"under {label}")
        index = re.fullmatch(rf"{data_shift}\s*\[(.+)\]", source).group(1)
        written[port] = constant(tap, index, target_at, f"the bit that writes {port}")
        if written[port] != captured[port]:
            fail(f"{unit.where(target_at)}: BIST_CTRL writes {port} from bit {written[port]} "
                 f"but captures it at bit {captured[port]}")
    return {
        "ir_length": ir_length,
        "ir_capture": ir_capture,
        "codes": values,
        "idcode": idcode,
        "idcode_length": idcode_length,
        "control_length": control_length,
        "start": 1 << written[START_PORT],
        "clear": 1 << written[CLEAR_PORT],
    }


def constant(scope, expression, position, what):
    # A constant of the RTL, or a failure that names what it should have given
    try:
        return scope.evaluate(expression, position)
    except SystemExit as error:
        fail(f"cannot read {what}: {str(error.code).removeprefix('bist_svf: ')}")


def status_fields(top, placed, fail_width):
    # BIST_STATUS from the TAP's capture: the first bit of done, fail and count, and the length
    tap, inner, instance, opening, path = placed
    text = tap.unit.text

    # Find the capture of the status instruction
    items = [match for match in re.finditer(rf"\b{STATUS_ITEM}\s*:\s*(?=begin\b)", text)]
    if len(items) != 1:
        fail(f"{tap.unit.path}: {len(items)} case items {STATUS_ITEM} with a begin-end block in {TAP_MODULE}, not one")
    block = next(block for block in tap.unit.blocks if block.start == items[0].end())
    source, source_at = captured_register(tap, block, STATUS_ITEM, "BIST_STATUS")[:2]

    # Place each port of the TAP that the capture copies
    fields, position = {}, 0
    for port, width in trace_expression(tap, source, source_at):
        name = port if port in (DONE_PORT, COUNT_PORT) else FAIL_NET
        if name in fields:
            fail(f"{tap.unit.path}: BIST_STATUS holds {name} twice")
        if name == FAIL_NET:
            wiring = connections(inner, instance, opening)
            if port not in wiring:
                fail(f"{top.unit.where(opening)}: {instance}.{port} is not connected")
            expression, connection_at = wiring[port]
            source_pieces = trace_expression(inner, expression, connection_at, FAIL_NET)
            if source_pieces != [(FAIL_NET, fail_width)]:
                fail(f"{top.unit.where(connection_at)}: {path}{instance}.{port} in BIST_STATUS bits "
                     f"{position + width - 1}:{position} is not {FAIL_NET} of {top.unit.name}")
        fields[name] = (position, width)
        position += width

    # Check the fields against the writer's
    expected = {DONE_PORT: 1, FAIL_NET: fail_width, COUNT_PORT: COUNT_BITS}
    for name, width in expected.items():
        if name not in fields:
            fail(f"{tap.unit.path}: BIST_STATUS has no {name}")
        if fields[name][1] != width:
            fail(f"{tap.unit.path}: {name} takes {fields[name][1]} bits of BIST_STATUS, not {width}")
    if position != sum(expected.values()):
        fail(f"{tap.unit.path}: BIST_STATUS has {position} bits, not {sum(expected.values())}")
    return {name: first for name, (first, width) in fields.items()}, position


def rtl_macros(top_path, directories, antennas):
    # The macro of each fail bit, in fail bit order, and the BIST_STATUS fields, as the RTL wires them
    design = Design(top_path, directories)
    top = Scope(design, "module", design.top, {"NUM_ANTENNAS": antennas} if antennas else {})
    bits = macro_bits(top, FAIL_NET)
    placed = tap_instance(top)
    fields, length = status_fields(top, placed, len(bits))
    return top.value("NUM_ANTENNAS"), [bits[bit] for bit in range(len(bits))], fields, length, tap_codes(placed[0])


def netlist_macros(path):
    # Every SRAM instance of the netlist by its plain name, with its cell
    pattern = re.compile(rf"^\s*({MACRO_PREFIX}\w*)\s+(\\\S+|\S+)\s*\(")
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in found:
                    fail(f"{path} holds {name} twice")
                found[name] = match.group(1)
    return found


def hex_value(value, length):
    return format(value, "0{}X".format(max(1, math.ceil(length / 4))))


def scan(kind, length, tdi, tdo=None, mask=None):
    text = f"{kind} {length} TDI ({hex_value(tdi, length)})"
    if tdo is not None:
        text += f" TDO ({hex_value(tdo, length)}) MASK ({hex_value(mask, length)})"
    return text + ";"


def main():
    parser = argparse.ArgumentParser(description="Write the BIST sequence of spex as SVF.")
    parser.add_argument("output", nargs="?", help="SVF file to write")
    parser.add_argument("--list", action="store_true",
                        help="print each macro instance after its BIST_STATUS bit, and write no SVF")
    parser.add_argument("--antennas", type=int, help="NUM_ANTENNAS (default: the RTL's)")
    parser.add_argument("--rtl", default="rtl/spex.sv",
                        help="top RTL, which gives NUM_ANTENNAS and wires the fail bits and the TAP")
    parser.add_argument("--rtl-dir", action="append", metavar="DIRECTORY",
                        help="directory of the other modules and packages, searched in the order given "
                             "(default: that of --rtl)")
    parser.add_argument("--netlist", help="final netlist whose SRAM instances must be the fail bits' macros")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="INSTANCE",
                        help="macro instance (or its BIST_STATUS bit number) expected to fail, for a fault run")
    parser.add_argument("--count", type=int, default=IDLE_START_CYCLES,
                        help="expected cycle count with every port idle at the start")
    parser.add_argument("--mask-count", action="store_true",
                        help="leave the cycle count out of the compare, for a start with transfers open")
    parser.add_argument("--tck-mhz", type=float, default=50.0, help="fastest TCK of the test program")
    parser.add_argument("--core-mhz", type=float, default=1125.0, help="core_clk frequency")
    parser.add_argument("--wait-margin", type=float, default=0.10,
                        help="share added to the longest BIST time for the wait")
    arguments = parser.parse_args()
    if not arguments.output and not arguments.list:
        parser.error("give the SVF file to write, or --list")

    # Take each macro's fail bit from the RTL
    directories = arguments.rtl_dir or [os.path.dirname(arguments.rtl) or "."]
    antennas, wiring, fields, status_length, tap = rtl_macros(arguments.rtl, directories, arguments.antennas)
    macros = [name for name, cell in wiring]
    done_bit, fail_bit, count_bit = fields[DONE_PORT], fields[FAIL_NET], fields[COUNT_PORT]
    print(f"bist_svf: {arguments.rtl} wires {len(macros)} fail bits to their macros at {antennas} antennas")
    print(f"bist_svf: the TAP captures BIST_STATUS of {status_length} bits: done at bit {done_bit}, "
          f"fail bits at {fail_bit + len(macros) - 1}:{fail_bit}, count at {count_bit + COUNT_BITS - 1}:{count_bit}")
    codes = tap["codes"]
    ir_length = tap["ir_length"]
    print(f"bist_svf: the TAP's IR has {ir_length} bits and captures {tap['ir_capture']:0{ir_length}b}; "
          f"IDCODE {codes['IDCODE']:0{ir_length}b}, BIST_CTRL {codes['BIST_CTRL']:0{ir_length}b}, "
          f"BIST_STATUS {codes['BIST_STATUS']:0{ir_length}b}")
    print(f"bist_svf: IDCODE is {hex_value(tap['idcode'], tap['idcode_length'])} of {tap['idcode_length']} bits; "
          f"BIST_CTRL has {tap['control_length']} bits, start {tap['start']:0{tap['control_length']}b} "
          f"and clear {tap['clear']:0{tap['control_length']}b}")
    if arguments.list:
        for index, name in enumerate(macros):
            print(f"{fail_bit + index} {name}")
        return 0

    # Check the macros against the netlist, by name and by cell
    if arguments.netlist:
        found = netlist_macros(arguments.netlist)
        if set(found) != set(macros):
            missing = sorted(set(macros) - set(found))
            extra = sorted(set(found) - set(macros))
            fail(f"the netlist's SRAMs differ from {len(macros)} fail bits: "
                 f"missing {missing}, not in BIST_STATUS {extra}")
        wrong = [f"{name} is {found[name]}, not {cell}" for name, cell in wiring if found[name] != cell]
        if wrong:
            fail(f"the netlist's SRAMs differ from the RTL's in cell: {'; '.join(wrong)}")
        print(f"bist_svf: {len(found)} SRAM instances of {arguments.netlist} match the fail bits")

    # Build the expected BIST_STATUS
    fails = 0
    for name in arguments.expect_fail:
        if name.isdigit() and 0 <= int(name) - fail_bit < len(macros):
            index = int(name) - fail_bit
        elif name in macros:
            index = macros.index(name)
        else:
            fail(f"{name} is no macro of BIST_STATUS")
        fails |= 1 << index
    if not MARCH_CYCLES <= arguments.count <= COUNT_LIMIT:
        fail(f"a count of {arguments.count} lies outside {MARCH_CYCLES} to {COUNT_LIMIT}")
    status = 1 << done_bit | fails << fail_bit | arguments.count << count_bit
    status_mask = (1 << status_length) - 1
    if arguments.mask_count:
        status_mask &= ~(((1 << COUNT_BITS) - 1) << count_bit)

    # Read BIST_STATUS with ones behind it: they come out after its last bit
    # only if the register has exactly its length.
    probe_length = status_length + LENGTH_PROBE
    probe_tdi = (1 << probe_length) - 1
    probe_tdo = status | ((1 << LENGTH_PROBE) - 1) << status_length
    probe_mask = status_mask | ((1 << LENGTH_PROBE) - 1) << status_length

    # Wait for the longest BIST, with margin, at the fastest TCK
    wait_seconds = COUNT_LIMIT / (arguments.core_mhz * 1e6) * (1 + arguments.wait_margin)
    wait_tck = math.ceil(wait_seconds * arguments.tck_mhz * 1e6)

    def instruction(register):
        return scan("SIR", ir_length, codes[register], tap["ir_capture"], (1 << ir_length) - 1)

    fail_names = ", ".join(macros[index] for index in range(len(macros)) if fails >> index & 1) or "none"
    lines = [
        "! BIST of spex through its TAP",
        "! Generated by scripts/bist_svf.py. Change the script, not this file.",
        f"! {antennas} antennas, {len(macros)} macros, BIST_STATUS of {status_length} bits",
        f"! Expected fail bits: {fail_names}",
        "!",
        "! Before the first statement, core_clk and reg_clk must run at speed, test_mode",
        "! and scan_en must be 0, core_rst_n and reg_rst_n must be released, and the",
        "! FFT engine, PUSCH source and MAC must be quiet.",
        "!",
        "! BIST_STATUS, least significant bit first:",
    ]
    layout = [(done_bit, f"!   bit {done_bit} done"),
              (count_bit, f"!   bits {count_bit + COUNT_BITS - 1}:{count_bit} cycle count")]
    layout += [(fail_bit + index, f"!   bit {fail_bit + index} fail of {name}") for index, name in enumerate(macros)]
    lines += [line for bit, line in sorted(layout)]
    lines += [
        "",
        f"FREQUENCY {arguments.tck_mhz * 1e6:.2E} HZ;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "",
        "! Reset the TAP with tms high while trst_n rises",
        "TRST ON;",
        "RUNTEST RESET 4 TCK ENDSTATE RESET;",
        "TRST OFF;",
        "RUNTEST RESET 2 TCK ENDSTATE RESET;",
        "STATE IDLE;",
        "",
        "! Read IDCODE, and check the instruction register's capture value",
        instruction("IDCODE"),
        scan("SDR", tap["idcode_length"], 0, tap["idcode"], (1 << tap["idcode_length"]) - 1),
        "",
        "! Clear the results, then start BIST",
        instruction("BIST_CTRL"),
        scan("SDR", tap["control_length"], tap["clear"]),
        scan("SDR", tap["control_length"], tap["start"]),
        "",
        f"! Wait {wait_seconds * 1e6:.1f} us, the longest BIST ({COUNT_LIMIT} core cycles) "
        f"and {arguments.wait_margin:.0%} more",
        f"RUNTEST IDLE {wait_tck} TCK {wait_seconds:.2E} SEC ENDSTATE IDLE;",
        "",
        f"! Read BIST_STATUS with {LENGTH_PROBE} ones behind it: done 1, fail bits "
        f"{format(fails, '0{}b'.format(len(macros)))}, count "
        + ("not compared" if arguments.mask_count else str(arguments.count)),
        instruction("BIST_STATUS"),
        scan("SDR", probe_length, probe_tdi, probe_tdo, probe_mask),
        "",
        "! Release the core; the results must stay",
        instruction("BIST_CTRL"),
        scan("SDR", tap["control_length"], 0),
        "RUNTEST IDLE 16 TCK ENDSTATE IDLE;",
        instruction("BIST_STATUS"),
        scan("SDR", probe_length, probe_tdi, probe_tdo, probe_mask),
        "",
    ]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines))

    print(f"bist_svf: wrote {arguments.output}: {antennas} antennas, BIST_STATUS {hex_value(status, status_length)} "
          f"of {status_length} bits, fail bits {format(fails, '0{}b'.format(len(macros)))}, "
          f"count {'masked' if arguments.mask_count else arguments.count}, wait {wait_tck} TCK")
    return 0


if __name__ == "__main__":
    sys.exit(main())
