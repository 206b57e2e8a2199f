#!/usr/bin/env python3
# ==========================================================================
# stil_vectors.py    Tester cycles of a STIL file for the testbench
# ==========================================================================

import argparse
import hashlib
import itertools
import os
import re
import sys

PERIOD_NS     = 40.0
STROBE_NS     = 24.0
CLOCK_RISE_NS = 28.0
CLOCK_FALL_NS = 38.0

# Waveforms that the testbench applies, as (time, event) pairs
INPUT_SHAPES = {
    ((0.0, "D"),): "0",
    ((0.0, "U"),): "1",
    ((0.0, "D"), (CLOCK_RISE_NS, "U"), (CLOCK_FALL_NS, "D")): "P",
}
OUTPUT_SHAPES = {
    ((0.0, "X"), (STROBE_NS, "L")): "0",
    ((0.0, "X"), (STROBE_NS, "H")): "1",
    ((0.0, "X"), (STROBE_NS, "X")): "X",
    ((0.0, "X"),): "X",
}

BLOCKS = ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
          "PatternExec", "Procedures", "MacroDefs", "Pattern")

# Start-up: the first cycle drives every input with both clocks stopped and
# both resets low, and no clock edge comes before START_NS, so the timed
# runs see no unknown input at any clock edge
CLOCKS   = ("clk", "tck")
RESETS   = ("rst_n", "trst_n")
START_NS = 100.0


def fail(message):
    sys.exit(f"stil_vectors.py: {message}")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ==========================================================================
# Tokens and statements
# ==========================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<mark>[{};=:])
  | (?P<word>[^\s{};="':]+)
""", re.VERBOSE | re.DOTALL)


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def tokens_of(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Statement:
    """Words up to a semicolon, or words followed by a block."""

    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def head(self):
        return self.words[0].text if self.words else ""


def parse_block(tokens, index, path, closing):
    statements = []
    words = []
    while index < len(tokens):
        token = tokens[index]
        if token.kind == "mark" and token.text == "}":
            if not closing:
                fail(f"{path}:{token.line}: '}}' without a block")
            if words:
                fail(f"{path}:{token.line}: statement without ';' before '}}'")
            return statements, index + 1
        if token.kind == "mark" and token.text == ";":
            if not words:
                fail(f"{path}:{token.line}: empty statement")
            statements.append(Statement(words, None, words[0].line))
            words = []
        elif token.kind == "mark" and token.text == "{":
            if not words:
                fail(f"{path}:{token.line}: block without a name")
            block, index = parse_block(tokens, index + 1, path, True)
            statements.append(Statement(words, block, words[0].line))
            words = []
            continue
        elif token.kind == "annotation" and words and words[-1].text == "Ann" and len(words) == 1:
            statements.append(Statement(words + [token], None, token.line))
            words = []
        else:
            words.append(token)
        index += 1
    if closing:
        fail(f"{path}: ends inside a block")
    if words:
        fail(f"{path}:{words[0].line}: statement without ';' at the end")
    return statements, index


def name_of(token, path):
    if token.kind == "string":
        return token.text[1:-1]
    if token.kind == "word" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token.text):
        return token.text
    fail(f"{path}:{token.line}: {token.text} is not a name")


def unknown(statement, path, where):
    fail(f"{path}:{statement.line}: {' '.join(word.text for word in statement.words)} "
         f"is not understood in {where}")


# ==========================================================================
# Definitions
# ==========================================================================

def read_statements(path):
    with open(path) as source:
        text = source.read()
    statements, _ = parse_block(tokens_of(text, path), 0, path, False)
    if not statements or [word.text for word in statements[0].words] != ["STIL", "1.0"] \
            or statements[0].block is not None:
        fail(f"{path}: does not begin with 'STIL 1.0;'")
    return statements


class Stil:
    def __init__(self, path, statements):
        self.path = path
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.chains = {}
        self.waveforms = {}
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        self.notes = []
        seen = set()
        for statement in statements[1:]:
            head = statement.head()
            if head not in BLOCKS or statement.block is None:
                unknown(statement, path, "the file")
            if head in seen:
                fail(f"{path}:{statement.line}: a second {head} block")
            seen.add(head)
            getattr(self, "read_" + head.lower())(statement)
        for head in BLOCKS:
            if head not in seen:
                fail(f"{path}: no {head} block")

    def words(self, statement):
        return [word.text for word in statement.words]

    def read_header(self, statement):
        for item in statement.block:
            if item.head() == "Ann" and item.block is None:
                self.notes.append(item.words[1].text[2:-2].strip())
            elif item.head() in ("Title", "Source") and len(item.words) == 2 and item.block is None:
                continue
            else:
                unknown(item, self.path, "Header")

    def read_signals(self, statement):
        for item in statement.block:
            if len(item.words) != 2 or item.words[1].text not in ("In", "Out"):
                unknown(item, self.path, "Signals")
            name = name_of(item.words[0], self.path)
            if name in self.signals:
                fail(f"{self.path}:{item.line}: signal {name} declared twice")
            attributes = set()
            for attribute in item.block or []:
                if self.words(attribute) not in (["ScanIn"], ["ScanOut"]) or attribute.block:
                    unknown(attribute, self.path, f"signal {name}")
                attributes.add(attribute.head())
            self.signals[name] = {"direction": item.words[1].text, "scan": attributes}
            self.signal_order.append(name)

    def expression(self, token):
        if token.kind != "expression":
            fail(f"{self.path}:{token.line}: {token.text} is not a signal expression")
        members = []
        for part in token.text[1:-1].split("+"):
            part = part.strip()
            if not re.fullmatch(r'"[^"]+"', part):
                fail(f"{self.path}:{token.line}: {part} in a signal expression is not understood")
            name = part[1:-1]
            if name not in self.signals:
                fail(f"{self.path}:{token.line}: unknown signal {name}")
            members.append(name)
        return members

    def read_signalgroups(self, statement):
        for item in statement.block:
            if len(item.words) != 3 or item.words[1].text != "=" or item.block:
                unknown(item, self.path, "SignalGroups")
            name = name_of(item.words[0], self.path)
            if name in self.groups or name in self.signals:
                fail(f"{self.path}:{item.line}: group {name} declared twice")
            self.groups[name] = self.expression(item.words[2])

    def read_scanstructures(self, statement):
        for chain in statement.block:
            if len(chain.words) != 2 or chain.head() != "ScanChain" or chain.block is None:
                unknown(chain, self.path, "ScanStructures")
            name = name_of(chain.words[1], self.path)
            fields = {"cells": []}
            for item in chain.block:
                head = item.head()
                if head == "Ann" and item.block is None:
                    continue
                if item.block is not None:
                    unknown(item, self.path, f"ScanChain {name}")
                if head == "ScanCells":
                    fields["cells"] = [name_of(word, self.path) for word in item.words[1:]]
                elif head in ("ScanLength", "ScanInversion") and len(item.words) == 2:
                    fields[head] = int(item.words[1].text)
                elif head in ("ScanIn", "ScanOut", "ScanMasterClock") and len(item.words) == 2:
                    fields[head] = name_of(item.words[1], self.path)
                else:
                    unknown(item, self.path, f"ScanChain {name}")
            for key in ("ScanLength", "ScanIn", "ScanOut"):
                if key not in fields:
                    fail(f"{self.path}:{chain.line}: ScanChain {name} has no {key}")
            if fields.get("ScanInversion", 0) != 0:
                fail(f"{self.path}:{chain.line}: ScanChain {name} is inverted")
            if fields["ScanLength"] != len(fields["cells"]):
                fail(f"{self.path}:{chain.line}: ScanChain {name} has length {fields['ScanLength']} "
                     f"and {len(fields['cells'])} cells")
            if self.signals.get(fields["ScanIn"], {}).get("scan") != {"ScanIn"} \
                    or self.signals.get(fields["ScanOut"], {}).get("scan") != {"ScanOut"}:
                fail(f"{self.path}:{chain.line}: ScanChain {name} pins are not declared ScanIn and ScanOut")
            self.chains[name] = fields

    def read_timing(self, statement):
        tables = [item for item in statement.block if item.head() == "WaveformTable"]
        if len(tables) != 1 or len(statement.block) != 1:
            fail(f"{self.path}:{statement.line}: Timing must hold exactly one WaveformTable")
        table = tables[0]
        self.table = name_of(table.words[1], self.path)
        period = None
        for item in table.block:
            if self.words(item)[:1] == ["Period"] and len(item.words) == 2 and item.block is None:
                period = item.words[1].text
            elif self.words(item) == ["Waveforms"] and item.block is not None:
                self.read_waveforms(item)
            else:
                unknown(item, self.path, "WaveformTable")
        if period != f"'{PERIOD_NS:g}ns'":
            fail(f"{self.path}:{table.line}: period {period}, the testbench runs {PERIOD_NS:g}ns")
        for signal in self.signal_order:
            if not self.waveforms.get(signal):
                fail(f"{self.path}:{table.line}: signal {signal} has no waveform")

    def read_waveforms(self, statement):
        for item in statement.block:
            if len(item.words) != 1 or item.block is None:
                unknown(item, self.path, "Waveforms")
            target = name_of(item.words[0], self.path)
            members = self.resolve(target, item.line)
            for definition in item.block:
                if len(definition.words) != 1 or definition.block is None:
                    unknown(definition, self.path, f"the waveforms of {target}")
                characters = definition.words[0].text
                events = []
                for edge in definition.block:
                    if len(edge.words) != 2 or edge.words[0].kind != "expression" or edge.block:
                        unknown(edge, self.path, f"waveform {characters} of {target}")
                    time = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", edge.words[0].text)
                    if not time:
                        fail(f"{self.path}:{edge.line}: time {edge.words[0].text} is not understood")
                    choices = edge.words[1].text.split("/")
                    if len(choices) not in (1, len(characters)):
                        fail(f"{self.path}:{edge.line}: {edge.words[1].text} for {len(characters)} characters")
                    events.append((float(time.group(1)), choices))
                for index, character in enumerate(characters):
                    shape = tuple((time, choices[index] if len(choices) > 1 else choices[0])
                                  for time, choices in events)
                    for signal in members:
                        direction = self.signals[signal]["direction"]
                        shapes = INPUT_SHAPES if direction == "In" else OUTPUT_SHAPES
                        if shape not in shapes:
                            fail(f"{self.path}:{definition.line}: waveform {character} of {signal} "
                                 f"{shape} is not one the testbench applies")
                        self.waveforms.setdefault(signal, {})[character] = shapes[shape]

    def resolve(self, name, line):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        fail(f"{self.path}:{line}: unknown signal or group {name}")

    def read_patternburst(self, statement):
        self.burst = name_of(statement.words[1], self.path)
        lists = [item for item in statement.block if item.head() == "PatList"]
        if len(lists) != 1 or len(statement.block) != 1 or len(lists[0].block or []) != 1:
            fail(f"{self.path}:{statement.line}: PatternBurst must list exactly one pattern")
        self.burst_pattern = name_of(lists[0].block[0].words[0], self.path)

    def read_patternexec(self, statement):
        if len(statement.block) != 1 or statement.block[0].head() != "PatternBurst":
            fail(f"{self.path}:{statement.line}: PatternExec must name one PatternBurst")
        if name_of(statement.block[0].words[1], self.path) != self.burst:
            fail(f"{self.path}:{statement.line}: PatternExec names another burst")

    def read_procedures(self, statement):
        for item in statement.block:
            if len(item.words) != 1 or item.block is None:
                unknown(item, self.path, "Procedures")
            self.procedures[name_of(item.words[0], self.path)] = item.block

    def read_macrodefs(self, statement):
        for item in statement.block:
            if len(item.words) != 1 or item.block is None:
                unknown(item, self.path, "MacroDefs")
            self.macros[name_of(item.words[0], self.path)] = item.block

    def read_pattern(self, statement):
        name = name_of(statement.words[1], self.path)
        if name != self.burst_pattern:
            fail(f"{self.path}:{statement.line}: pattern {name} is not the one of the burst")
        self.pattern = statement.block


# ==========================================================================
# Cycles
# ==========================================================================

class Runner:
    """Walks the Pattern block and keeps one record per tester cycle."""

    def __init__(self, stil):
        self.stil = stil
        self.path = stil.path
        self.position = {signal: index for index, signal in enumerate(stil.signal_order)}
        self.state = [None] * len(stil.signal_order)
        self.table = None
        self.cycles = []
        self.segments = []

    def data_of(self, statement):
        words = statement.words
        if len(words) < 3 or words[1].text != "=" or statement.block is not None:
            unknown(statement, self.path, "an assignment")
        if any(word.kind != "word" for word in words[2:]):
            fail(f"{self.path}:{statement.line}: vector data is not understood")
        return name_of(words[0], self.path), "".join(word.text for word in words[2:])

    def assign(self, statement, parameters, used, shift):
        target, data = self.data_of(statement)
        members = self.stil.resolve(target, statement.line)
        if len(data) != len(members):
            fail(f"{self.path}:{statement.line}: {len(data)} characters for {len(members)} signals of {target}")
        for position, (signal, character) in enumerate(zip(members, data)):
            if character == "#":
                if shift is None or signal not in parameters:
                    fail(f"{self.path}:{statement.line}: no scan data for {signal}")
                used.add(signal)
                text = parameters[signal]
                if shift >= len(text):
                    fail(f"{self.path}:{statement.line}: scan data of {signal} is too short")
                character = text[shift]
            elif character == "%":
                if target in parameters:
                    used.add(target)
                    character = parameters[target][position]
                elif signal in parameters and len(parameters[signal]) == 1:
                    used.add(signal)
                    character = parameters[signal]
                else:
                    fail(f"{self.path}:{statement.line}: no data for {signal}")
            if character not in self.stil.waveforms[signal]:
                fail(f"{self.path}:{statement.line}: {signal} has no waveform {character}")
            self.state[self.position[signal]] = character

    def cycle(self, statement, kind, shift_index):
        if self.table != self.stil.table:
            fail(f"{self.path}:{statement.line}: vector before the waveform table is selected")
        if None in self.state:
            missing = [signal for signal, value in zip(self.stil.signal_order, self.state) if value is None]
            fail(f"{self.path}:{statement.line}: vector leaves {' '.join(missing)} undefined")
        self.cycles.append((kind, shift_index, "".join(self.state)))

    def run_block(self, block, context, parameters, used):
        for statement in block:
            head = statement.head()
            if head == "Ann" and statement.block is None:
                continue
            if head == "W" and len(statement.words) == 2 and statement.block is None:
                self.table = name_of(statement.words[1], self.path)
                if self.table != self.stil.table:
                    fail(f"{self.path}:{statement.line}: unknown waveform table {self.table}")
            elif head == "C" and len(statement.words) == 1 and statement.block is not None:
                for assignment in statement.block:
                    self.assign(assignment, parameters, used, None)
            elif head == "V" and len(statement.words) == 1 and statement.block is not None:
                if context == "load_unload":
                    fail(f"{self.path}:{statement.line}: a vector of load_unload outside its Shift block")
                for assignment in statement.block:
                    self.assign(assignment, parameters, used, None)
                self.cycle(statement, context, 0)
            elif head == "Shift" and context == "load_unload" and statement.block is not None \
                    and len(statement.block) == 1 and statement.block[0].head() == "V":
                self.shift(statement.block[0], parameters, used)
            else:
                unknown(statement, self.path, context)

    def shift(self, vector, parameters, used):
        depths = {len(text) for name, text in parameters.items() if name in self.stil.signals}
        if len(depths) != 1:
            fail(f"{self.path}:{vector.line}: scan data of unequal lengths {sorted(depths)}")
        for index in range(depths.pop()):
            for assignment in vector.block:
                self.assign(assignment, parameters, used, index)
            self.cycle(vector, "shift", index)

    def call(self, statement, kind):
        name = name_of(statement.words[1], self.path)
        table = self.stil.procedures if kind == "Call" else self.stil.macros
        allowed = ("load_unload", "capture") if kind == "Call" else ("test_setup",)
        if name not in table or name not in allowed:
            fail(f"{self.path}:{statement.line}: {kind} {name} is not understood")
        parameters = {}
        for item in statement.block or []:
            target, data = self.data_of(item)
            self.stil.resolve(target, item.line)
            if target in parameters:
                fail(f"{self.path}:{item.line}: {target} given twice")
            parameters[target] = data
        used = set()
        first = len(self.cycles)
        self.run_block(table[name], "setup" if name == "test_setup" else name, parameters, used)
        if set(parameters) - used:
            fail(f"{self.path}:{statement.line}: {' '.join(sorted(set(parameters) - used))} "
                 f"given to {name} but not used")
        return name, first

    def run(self):
        pattern = None
        for statement in self.stil.pattern:
            head = statement.head()
            if head == "Ann" and statement.block is None:
                match = re.fullmatch(r"\{\*\s*pattern (\d+)\s*\*\}", statement.words[1].text)
                if match:
                    pattern = int(match.group(1))
                continue
            if head == "W" and len(statement.words) == 2 and statement.block is None:
                self.table = name_of(statement.words[1], self.path)
                continue
            if head not in ("Call", "Macro") or len(statement.words) != 2:
                unknown(statement, self.path, "Pattern")
            name, first = self.call(statement, head)
            self.segments.append({"name": name, "first": first, "end": len(self.cycles),
                                  "pattern": pattern if name == "capture" else None,
                                  "line": statement.line})
            if name == "capture":
                pattern = None


# ==========================================================================
# Start-up
# ==========================================================================

def check_start(path, period, levels):
    """levels: the applied value (0, 1 or P) of every input, one dict a
    cycle, read only up to the first clock edge"""
    levels = iter(levels)
    first = next(levels)
    missing = [signal for signal in CLOCKS + RESETS if signal not in first]
    if missing:
        fail(f"{path}: no input {' '.join(missing)}, so the start-up cannot be checked")
    wrong = [f"{signal} {first[signal]}" for signal in CLOCKS + RESETS if first[signal] != "0"]
    if wrong:
        fail(f"{path}: the first cycle drives {', '.join(wrong)}, where clk and tck must be stopped "
             f"and rst_n and trst_n low")
    stopped = 0
    for level in itertools.chain([first], levels):
        if any(level[clock] != "0" for clock in CLOCKS):
            break
        stopped += 1
    if stopped * period < START_NS:
        fail(f"{path}: the first clock edge comes in cycle {stopped}, {time_text(stopped * period)} ns from "
             f"the start, before the {START_NS:g} ns that the inputs are given to settle")


# ==========================================================================
# Slices
# ==========================================================================

def plan(runner, path):
    """Return the setup segment, the segments of the chain test and, for each
    pattern, its load, capture and unload segments."""
    segments = runner.segments
    names = [segment["name"] for segment in segments]
    captures = [index for index, name in enumerate(names) if name == "capture"]
    if names[:3] != ["test_setup", "load_unload", "load_unload"]:
        fail(f"{path}: the pattern does not begin with test_setup and the chain test load and unload")
    expected = ["test_setup", "load_unload", "load_unload"]
    for _ in captures:
        expected += ["capture", "load_unload"]
    if names != expected:
        fail(f"{path}: the pattern is not test_setup, the chain test, then capture and unload per pattern")
    for number, index in enumerate(captures):
        if segments[index]["pattern"] != number:
            fail(f"{path}:{segments[index]['line']}: capture {number} is annotated as pattern "
                 f"{segments[index]['pattern']}")
    return segments, captures


def slice_bounds(count, slices):
    slices = max(1, min(slices, count))
    bounds = []
    for index in range(slices):
        bounds.append((count * index // slices, count * (index + 1) // slices))
    return bounds


def write_slices(runner, stil, args):
    segments, captures = plan(runner, stil.path)
    inputs = [signal for signal in stil.signal_order if stil.signals[signal]["direction"] == "In"]
    outputs = [signal for signal in stil.signal_order if stil.signals[signal]["direction"] == "Out"]
    count = len(captures)
    setup = segments[0]
    bounds = slice_bounds(count, args.slices)
    source_sha = sha256_of(stil.path)
    netlist = next((note.split() for note in stil.notes if note.startswith("netlist ")), None)
    if not netlist or len(netlist) != 4 or netlist[2] != "sha256":
        fail(f"{stil.path}: the header names no netlist and its sha256")
    os.makedirs(args.output_dir, exist_ok=True)

    position = runner.position
    values = {}
    summary = []
    for index, (first, last) in enumerate(bounds):
        # (segment, compared, pattern) in tester order
        parts = []
        if index == 0:
            parts.append((segments[0], True, -1))
            parts.append((segments[1], True, -1))
            parts.append((segments[2], True, -1))
        else:
            parts.append((setup, True, -1))
            parts.append((segments[captures[first] - 1], False, first - 1))
        for number in range(first, last):
            parts.append((segments[captures[number]], True, number))
            parts.append((segments[captures[number] + 1], True, number))

        name = os.path.join(args.output_dir, f"slice_{index}.vec")
        lines = []
        for segment, compared, pattern in parts:
            for cycle in range(segment["first"], segment["end"]):
                kind, shift_index, state = runner.cycles[cycle]
                if (state, compared) not in values:
                    applied = "".join(stil.waveforms[signal][state[position[signal]]] for signal in inputs)
                    expected = "".join(stil.waveforms[signal][state[position[signal]]] if compared else "X"
                                       for signal in outputs)
                    values[state, compared] = f"{applied} {expected}"
                lines.append(f"{cycle} {kind} {pattern} {shift_index} {values[state, compared]}\n")
        with open(name + ".partial", "w") as out:
            out.write("stil_vectors 1\n")
            out.write(f"source {stil.path} {source_sha}\n")
            out.write(f"netlist {netlist[1]} {netlist[3]}\n")
            out.write(f"slice {index} {len(bounds)} {first} {last} {count}\n")
            out.write(f"timing {PERIOD_NS:g} {STROBE_NS:g} {CLOCK_RISE_NS:g} {CLOCK_FALL_NS:g}\n")
            out.write(f"inputs {len(inputs)} {' '.join(inputs)}\n")
            out.write(f"outputs {len(outputs)} {' '.join(outputs)}\n")
            out.write(f"cycles {len(lines)}\n")
            out.writelines(lines)
            out.write("end\n")
        os.replace(name + ".partial", name)
        summary.append(f"{index} {first} {last} {len(lines)} {name}\n")

    with open(os.path.join(args.output_dir, "slices.txt"), "w") as out:
        out.write("# slice first_pattern end_pattern cycles file\n")
        out.writelines(summary)
    return bounds, count


# ==========================================================================
# Macro probes
# ==========================================================================

MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\S+)\s+(\\\S+|[A-Za-z_]\w*)\s")


def write_macro_include(netlist, path):
    names = []
    mentions = 0
    with open(netlist) as source:
        for line in source:
            mentions += line.count("RM_IHPSG13")
            match = MACRO_INSTANCE.match(line)
            if match:
                names.append(match.group(2))
    if mentions != len(names):
        fail(f"{netlist} names RM_IHPSG13 {mentions} times, {len(names)} of them read as instances")
    if not names:
        fail(f"{netlist} has no RM_IHPSG13 macro instance")
    with open(path + ".partial", "w") as out:
        out.write(f"// Macro instances of {netlist}, written by tests/stil_vectors.py\n")
        out.write(f"localparam int MACROS = {len(names)};\n")
        quoted = ", ".join('"' + name.lstrip("\\") + '"' for name in names)
        out.write(f"localparam string MACRO_NAME [MACROS] = '{{{quoted}}};\n")
        out.write("wire [MACROS-1:0] macro_men;\n")
        out.write("wire [MACROS-1:0] macro_bist_en;\n")
        for index, name in enumerate(names):
            reference = f"dut.{name} " if name.startswith("\\") else f"dut.{name}"
            out.write(f"assign macro_men[{index}] = {reference}.A_MEN;\n")
            out.write(f"assign macro_bist_en[{index}] = {reference}.A_BIST_EN;\n")
    os.replace(path + ".partial", path)
    return names


# ==========================================================================
# Pin patterns
# ==========================================================================

# A pattern without scan structures is read as plain vectors: one
# waveform table, V statements and annotations, nothing else.
PIN_BLOCKS = ("Header", "Signals", "SignalGroups", "Timing", "PatternBurst", "PatternExec", "Pattern")

NRZ_EVENTS     = {"D": "0", "U": "1"}
COMPARE_EVENTS = {"L": "0", "H": "1", "X": "X", "T": "Z"}


def time_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


class PinStil(Stil):
    def __init__(self, path, statements):
        self.path = path
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.waveforms = {}
        self.pattern = None
        self.notes = []
        self.period = None
        self.change = None
        self.strobe = None
        self.pulses = {}
        seen = set()
        for statement in statements[1:]:
            head = statement.head()
            if head not in PIN_BLOCKS or statement.block is None:
                unknown(statement, path, "a pin pattern file")
            if head in seen:
                fail(f"{path}:{statement.line}: a second {head} block")
            seen.add(head)
            getattr(self, "read_" + head.lower())(statement)
        for head in PIN_BLOCKS:
            if head not in seen:
                fail(f"{path}: no {head} block")

    def read_timing(self, statement):
        tables = [item for item in statement.block if item.head() == "WaveformTable"]
        if len(tables) != 1 or len(statement.block) != 1:
            fail(f"{self.path}:{statement.line}: Timing must hold exactly one WaveformTable")
        table = tables[0]
        if len(table.words) != 2 or table.block is None:
            unknown(table, self.path, "Timing")
        self.table = name_of(table.words[1], self.path)
        waveforms = None
        for item in table.block:
            if self.words(item)[:1] == ["Period"] and len(item.words) == 2 and item.block is None \
                    and self.period is None:
                self.period = self.time_of(item.words[1])
            elif self.words(item) == ["Waveforms"] and item.block is not None and waveforms is None:
                waveforms = item
            else:
                unknown(item, self.path, "WaveformTable")
        if not self.period:
            fail(f"{self.path}:{table.line}: WaveformTable {self.table} has no period above 0")
        if waveforms is None:
            fail(f"{self.path}:{table.line}: WaveformTable {self.table} has no Waveforms")
        self.read_waveforms(waveforms)
        for signal in self.signal_order:
            if not self.waveforms.get(signal):
                fail(f"{self.path}:{table.line}: signal {signal} has no waveform")
        if self.change is None:
            fail(f"{self.path}:{table.line}: no input has a D/U waveform, so there is no input change time")
        if self.strobe is None:
            fail(f"{self.path}:{table.line}: no output is strobed")

    def time_of(self, token):
        time = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", token.text) if token.kind == "expression" else None
        if not time:
            fail(f"{self.path}:{token.line}: time {token.text} is not understood")
        return float(time.group(1))

    def read_waveforms(self, statement):
        for item in statement.block:
            if len(item.words) != 1 or item.block is None:
                unknown(item, self.path, "Waveforms")
            target = name_of(item.words[0], self.path)
            members = self.resolve(target, item.line)
            for definition in item.block:
                if len(definition.words) != 1 or definition.block is None:
                    unknown(definition, self.path, f"the waveforms of {target}")
                characters = definition.words[0].text
                events = []
                for edge in definition.block:
                    if len(edge.words) != 2 or edge.block:
                        unknown(edge, self.path, f"waveform {characters} of {target}")
                    choices = edge.words[1].text.split("/")
                    if len(choices) not in (1, len(characters)):
                        fail(f"{self.path}:{edge.line}: {edge.words[1].text} for {len(characters)} characters")
                    events.append((self.time_of(edge.words[0]), choices))
                for index, character in enumerate(characters):
                    shape = tuple((time, choices[index] if len(choices) > 1 else choices[0])
                                  for time, choices in events)
                    for signal in members:
                        if character in self.waveforms.get(signal, {}):
                            fail(f"{self.path}:{definition.line}: waveform {character} of {signal} "
                                 f"defined twice")
                        if self.signals[signal]["direction"] == "In":
                            value = self.input_shape(signal, character, shape, definition.line)
                        else:
                            value = self.output_shape(signal, character, shape, definition.line)
                        self.waveforms.setdefault(signal, {})[character] = value

    def same(self, attribute, value, what, line):
        current = getattr(self, attribute)
        if current is not None and current != value:
            fail(f"{self.path}:{line}: {what} {time_text(value)}ns, other waveforms have "
                 f"{time_text(current)}ns; the subset has one")
        setattr(self, attribute, value)

    # NRZ at the one change time, or a pulse low, high, low within the period
    def input_shape(self, signal, character, shape, line):
        if len(shape) == 1 and shape[0][1] in NRZ_EVENTS and shape[0][0] < self.period:
            self.same("change", shape[0][0], "input change at", line)
            return NRZ_EVENTS[shape[0][1]]
        if len(shape) == 3 and [event for _, event in shape] == ["D", "U", "D"] \
                and 0.0 == shape[0][0] < shape[1][0] < shape[2][0] < self.period:
            pulse = (shape[1][0], shape[2][0])
            if self.pulses.get(signal, pulse) != pulse:
                fail(f"{self.path}:{line}: {signal} has two pulse shapes")
            self.pulses[signal] = pulse
            return "P"
        fail(f"{self.path}:{line}: waveform {character} of {signal} {shape} is neither an NRZ "
             f"D/U nor a D U D pulse within the period")

    # No compare before the strobe, then one compare event
    def output_shape(self, signal, character, shape, line):
        if shape == ((0.0, "X"),):
            return "X"
        if len(shape) == 2 and shape[0] == (0.0, "X") and shape[1][1] in COMPARE_EVENTS \
                and 0.0 < shape[1][0] < self.period:
            self.same("strobe", shape[1][0], "strobe at", line)
            return COMPARE_EVENTS[shape[1][1]]
        fail(f"{self.path}:{line}: waveform {character} of {signal} {shape} is not '0ns' X "
             f"and one L, H, X or T strobe within the period")


class PinRunner:
    """Walks the V statements and keeps one line per tester cycle."""

    def __init__(self, stil):
        self.stil = stil
        self.path = stil.path
        self.state = {signal: None for signal in stil.signal_order}
        self.cycles = []
        self.labels = []

    def assign(self, statement):
        words = statement.words
        if len(words) < 3 or words[1].text != "=" or statement.block is not None:
            unknown(statement, self.path, "a vector")
        if any(word.kind != "word" for word in words[2:]):
            fail(f"{self.path}:{statement.line}: vector data is not understood")
        target = name_of(words[0], self.path)
        data = "".join(word.text for word in words[2:])
        members = self.stil.resolve(target, statement.line)
        if len(data) != len(members):
            fail(f"{self.path}:{statement.line}: {len(data)} characters for {len(members)} signals of {target}")
        for signal, character in zip(members, data):
            if character not in self.stil.waveforms[signal]:
                fail(f"{self.path}:{statement.line}: {signal} has no waveform {character}")
            self.state[signal] = self.stil.waveforms[signal][character]

    def run(self):
        label = "-"
        table = None
        for statement in self.stil.pattern:
            head = statement.head()
            words = statement.words
            # An annotation labels the cycles after it. White space in it
            # becomes an underscore, so a label is one word in the file.
            if head == "Ann" and len(words) == 2 and statement.block is None:
                text = words[1].text[2:-2].strip()
                if not text:
                    fail(f"{self.path}:{statement.line}: empty annotation")
                label = re.sub(r"\s+", "_", text)
                self.labels.append(label)
            elif head == "W" and len(words) == 2 and statement.block is None:
                if table is not None or self.cycles:
                    fail(f"{self.path}:{statement.line}: W must come once, before the first vector")
                table = name_of(words[1], self.path)
                if table != self.stil.table:
                    fail(f"{self.path}:{statement.line}: unknown waveform table {table}")
            elif head == "V" and len(words) == 1 and statement.block is not None:
                if table is None:
                    fail(f"{self.path}:{statement.line}: vector before the waveform table is selected")
                for assignment in statement.block:
                    self.assign(assignment)
                missing = [signal for signal, value in self.state.items() if value is None]
                if missing:
                    fail(f"{self.path}:{statement.line}: vector leaves {' '.join(missing)} undefined")
                self.cycles.append((label, dict(self.state)))
            else:
                unknown(statement, self.path, "Pattern")
        if not self.cycles:
            fail(f"{self.path}: the pattern has no vector")


# Format 2: the header lines stil_vectors 2, source, period, change,
# pulses (then one pulse line per pulsed input with its rise and fall),
# strobe, inputs, outputs and cycles, in ns where a time, then one line per
# cycle (number, label, inputs in 0 1 P, outputs in 0 1 X Z) and end.
def write_pin_vectors(stil, runner, output):
    inputs = [signal for signal in stil.signal_order if stil.signals[signal]["direction"] == "In"]
    outputs = [signal for signal in stil.signal_order if stil.signals[signal]["direction"] == "Out"]
    compares = 0
    if os.path.dirname(output):
        os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output + ".partial", "w") as out:
        out.write("stil_vectors 2\n")
        out.write(f"source {stil.path} {sha256_of(stil.path)}\n")
        out.write(f"period {time_text(stil.period)}\n")
        out.write(f"change {time_text(stil.change)}\n")
        out.write(f"pulses {len(stil.pulses)}\n")
        for signal in inputs:
            if signal in stil.pulses:
                rise, fall = stil.pulses[signal]
                out.write(f"pulse {signal} {time_text(rise)} {time_text(fall)}\n")
        out.write(f"strobe {time_text(stil.strobe)}\n")
        out.write(f"inputs {len(inputs)} {' '.join(inputs)}\n")
        out.write(f"outputs {len(outputs)} {' '.join(outputs)}\n")
        out.write(f"cycles {len(runner.cycles)}\n")
        for index, (label, state) in enumerate(runner.cycles):
            applied = "".join(state[signal] for signal in inputs)
            expected = "".join(state[signal] for signal in outputs)
            compares += len(expected) - expected.count("X")
            out.write(f"{index} {label} {applied} {expected}\n")
        out.write("end\n")
    os.replace(output + ".partial", output)
    return compares


def main():
    parser = argparse.ArgumentParser(
        description="Write the tester cycles of a STIL file as vector files: scan patterns (with "
                    "ScanStructures) as slices of format 1 into --output-dir, pin patterns (V "
                    "statements only) as one file of format 2 at --output")
    parser.add_argument("stil")
    parser.add_argument("--slices", type=int)
    parser.add_argument("--output-dir")
    parser.add_argument("--netlist", help="fail unless this netlist is the one the header names")
    parser.add_argument("--macro-include", help="write the testbench's macro probes of --netlist here")
    parser.add_argument("--output", help="vector file of a pin pattern")
    args = parser.parse_args()

    statements = read_statements(args.stil)
    if not any(statement.head() == "ScanStructures" for statement in statements[1:]):
        given = [option for option, value in (("--slices", args.slices), ("--output-dir", args.output_dir),
                                              ("--netlist", args.netlist),
                                              ("--macro-include", args.macro_include)) if value is not None]
        if given:
            fail(f"{args.stil} has no ScanStructures, so it is a pin pattern, which takes --output "
                 f"and not {' '.join(given)}")
        if not args.output:
            fail(f"{args.stil} is a pin pattern and needs --output")
        stil = PinStil(args.stil, statements)
        runner = PinRunner(stil)
        runner.run()
        check_start(args.stil, stil.period, [state for _, state in runner.cycles])
        compares = write_pin_vectors(stil, runner, args.output)
        print(f"{args.stil}: {len(runner.cycles)} cycles, {compares} compares, {len(runner.labels)} labels, "
              f"period {time_text(stil.period)} ns, vectors in {args.output}")
        return

    if args.output:
        fail(f"{args.stil} holds scan patterns, which take --output-dir and not --output")
    if not args.output_dir:
        fail(f"{args.stil} holds scan patterns and needs --output-dir")
    if args.slices is None:
        args.slices = 1
    if args.slices < 1:
        fail("--slices must be at least 1")
    if args.macro_include and os.path.dirname(args.macro_include):
        os.makedirs(os.path.dirname(args.macro_include), exist_ok=True)

    stil = Stil(args.stil, statements)
    os.makedirs(args.output_dir, exist_ok=True)
    if args.netlist:
        named = next((note.split() for note in stil.notes if note.startswith("netlist ")), None)
        actual = sha256_of(args.netlist)
        if not named or len(named) != 4 or named[3] != actual:
            fail(f"{args.netlist} (sha256 {actual}) is not the netlist the patterns were made for: "
                 f"{' '.join(named or ['none'])}")
    if args.macro_include:
        if not args.netlist:
            fail("--macro-include needs --netlist")
        names = write_macro_include(args.netlist, args.macro_include)
        print(f"{args.macro_include}: {len(names)} macros of {args.netlist}")
    runner = Runner(stil)
    runner.run()
    inputs = [signal for signal in stil.signal_order if stil.signals[signal]["direction"] == "In"]
    check_start(args.stil, PERIOD_NS,
                ({signal: stil.waveforms[signal][state[runner.position[signal]]] for signal in inputs}
                 for _, _, state in runner.cycles))
    bounds, count = write_slices(runner, stil, args)
    print(f"{args.stil}: {len(runner.cycles)} cycles, {count} patterns, {len(bounds)} slices in {args.output_dir}")


if __name__ == "__main__":
    main()
