# Cipher engine microcode assembler

import re
from dataclasses import dataclass, field
from pathlib import Path

from . import engine_isa as isa

BODY_START = isa.ENTRY_WORDS

# Earliest issue cycle of a block program's DONE, counted from its first word
DONE_MIN_CYCLE = 4

X1_NAMES = {name.lower(): name for name in isa.X1_OP.values()}
X1_NAMES["nop"] = "PASS"
X2_NAMES = {name.lower(): name for name in isa.X2_OP.values()}
CIPHER_NAMES = dict(isa.CIPHER_NUMBERS)


class AsmError(Exception):
    pass


@dataclass
class Instruction:
    source: str
    line: int
    text: str
    fields: dict
    reads: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    labels: list = field(default_factory=list)
    target_label: str = None
    address: int = None
    a_register: bool = False
    entries: list = field(default_factory=list)
    places: list = field(default_factory=list)
    side: bool = False

    def where(self):
        return f"{self.source}:{self.line}"


@dataclass
class Program:
    words: list
    instructions: dict
    labels: dict
    entries: dict
    filled: list = field(default_factory=list)

    def used_words(self):
        return sum(1 for word in self.words if word is not None) - len(self.filled)

    def image(self):
        return [word if word is not None else 0 for word in self.words]


def _number(token, symbols, where):
    token = token.strip()
    if token in symbols:
        return symbols[token]
    try:
        return int(token, 0)
    except ValueError:
        raise AsmError(f"{where}: cannot read number {token!r}") from None


class Assembler:
    def __init__(self, symbols=None, entries=isa.THREAD_ENTRIES):
        self.symbols = dict(symbols or {})
        self.entries = entries
        self.instructions = []
        self.pending_entries = []
        self.pending_labels = []
        self.labels = {}

    # Source reading

    def add_file(self, path):
        path = Path(path)
        self.add_text(path.read_text(), path.name)

    def add_text(self, text, source="<text>"):
        for number, raw in enumerate(text.splitlines(), 1):
            where = f"{source}:{number}"
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue

            # Take labels off the front
            while True:
                match = re.match(r"([A-Za-z_]\w*):(?!\S)\s*(.*)$", line)
                if not match:
                    break
                self.pending_labels.append((match.group(1), where))
                line = match.group(2).strip()
            if not line:
                continue

            if line.startswith("."):
                self._directive(line, where)
                continue
            instruction = self._instruction(line, source, number)
            instruction.labels = self.pending_labels
            instruction.entries = self.pending_entries
            self.pending_labels = []
            self.pending_entries = []
            self.instructions.append(instruction)

    def _directive(self, line, where):
        parts = line.split()
        if parts[0] == ".equ" and len(parts) == 3:
            self.symbols[parts[1]] = _number(parts[2], self.symbols, where)
        elif parts[0] == ".entry" and len(parts) == 4:
            kind, cipher, direction = parts[1:]
            if kind not in ("block", "key") or cipher not in CIPHER_NAMES or direction not in ("encrypt", "decrypt"):
                raise AsmError(f"{where}: bad entry {line!r}")
            self.pending_entries.append((isa.entry_word(kind == "key", CIPHER_NAMES[cipher], direction == "decrypt"), where))
        else:
            raise AsmError(f"{where}: unknown directive {line!r}")

    # Instruction parsing

    def _instruction(self, line, source, number):
        where = f"{source}:{number}"
        clauses = [part.strip() for part in line.split(";")]
        body = clauses[0]
        fields = {}
        imm_parts = {}
        instruction = Instruction(source, number, line, fields)

        # Split the body into operation, operands, X2 operation, C and destination
        dest_text = None
        if "->" in body:
            body, dest_text = (part.strip() for part in body.split("->", 1))
        c_text = None
        if "^" in body:
            body, c_text = (part.strip() for part in body.split("^", 1))
        x2_text = None
        if "/" in body:
            body, x2_text = (part.strip() for part in body.split("/", 1))
        tokens = body.split(None, 1)
        op_name = tokens[0].lower()
        if op_name not in X1_NAMES:
            raise AsmError(f"{where}: unknown operation {tokens[0]!r}")
        x1_op = X1_NAMES[op_name]
        fields["x1_op"] = x1_op
        operands = [part.strip() for part in tokens[1].split(",")] if len(tokens) > 1 else []
        operands = self._join_parentheses(operands)
        if len(operands) > 2:
            raise AsmError(f"{where}: more than two operands")
        is_perm = x1_op in isa.PERM_OPS
        rk_uses = []

        # Operand A
        if operands:
            self._operand_a(operands[0], fields, instruction, is_perm, where)
        elif op_name != "nop":
            raise AsmError(f"{where}: operation {op_name} needs operand A")

        # Operand B
        if len(operands) > 1:
            self._operand_b(operands[1], fields, instruction, imm_parts, rk_uses, x1_op, where)
        if x1_op == "DESF" and not any(use[0] == "desf" for use in rk_uses):
            raise AsmError(f"{where}: DESF needs its round key as operand B (rkN)")

        # X2 operation
        if x2_text:
            name = x2_text.lower()
            if name not in X2_NAMES:
                raise AsmError(f"{where}: unknown X2 operation {x2_text!r}")
            fields["x2_op"] = X2_NAMES[name]
            if is_perm:
                raise AsmError(f"{where}: a PERM result passes X2 unchanged")

        # Operand C
        if c_text is not None:
            if is_perm:
                raise AsmError(f"{where}: a PERM takes no operand C")
            self._operand_c(c_text, fields, instruction, imm_parts, rk_uses, where)

        # Destination
        if dest_text is not None:
            self._destination(dest_text, fields, instruction, is_perm, rk_uses, where)

        # Sequencer and immediate clauses
        for clause in clauses[1:]:
            self._clause(clause, fields, instruction, imm_parts, where)

        self._resolve_round_key(fields, rk_uses, where)
        if instruction.side:
            self._side_destination(fields, is_perm, where)
        self._resolve_immediate(fields, imm_parts, x1_op, where)
        self._check_read_ports(fields, instruction, is_perm, where)
        if fields.get("loop_count") and fields.get("seq") == "LOOP":
            raise AsmError(f"{where}: a LOOP word cannot load the loop counter")
        return instruction

    @staticmethod
    def _join_parentheses(parts):
        joined = []
        for part in parts:
            if joined and joined[-1].count("(") > joined[-1].count(")"):
                joined[-1] += "," + part
            else:
                joined.append(part)
        return [part.strip() for part in joined]

    def _register(self, text, where):
        match = re.fullmatch(r"f(\w+)\.(\w+)", text)
        if not match:
            raise AsmError(f"{where}: expected fFILE.ENTRY, got {text!r}")
        return self._check_file(_number(match.group(1), self.symbols, where), where), \
            self._check_entry(_number(match.group(2), self.symbols, where), where)

    def _check_file(self, file, where):
        if not 0 <= file < isa.FILES:
            raise AsmError(f"{where}: file {file} out of range 0..{isa.FILES - 1}")
        return file

    def _check_entry(self, entry, where):
        if not 0 <= entry < self.entries:
            raise AsmError(f"{where}: entry {entry} out of range 0..{self.entries - 1}")
        return entry

    def _operand_a(self, text, fields, instruction, is_perm, where):
        text = text.replace(" ", "")

        # Block and key words
        match = re.fullmatch(r"(blk|khi)(?:\((\w+),(\w+),(\w+),(\w+)\)|\.(\w+))?", text)
        if match:
            fields["a_source"] = "BLOCK" if match.group(1) == "blk" else "KEYHI"
            if match.group(2):
                words = [_number(match.group(i), self.symbols, where) for i in range(2, 6)]
            elif match.group(6):
                words = [_number(match.group(6), self.symbols, where)] * 4
            elif is_perm:
                return
            else:
                raise AsmError(f"{where}: {match.group(1)} needs word numbers for a lane operation")
            if is_perm:
                raise AsmError(f"{where}: a PERM takes the whole {match.group(1)}")
            for lane, word in enumerate(words):
                if not 0 <= word < 4:
                    raise AsmError(f"{where}: block word {word} out of range")
                fields[f"a{lane}_file"] = word
            return
        if text in ("zero", "0"):
            fields["a_source"] = "ZERO"
            return

        # Registers
        fields["a_source"] = "REG"
        match = re.fullmatch(r"v(\w+)\.(\w+)", text)
        if match:
            vector_set = _number(match.group(1), self.symbols, where)
            if vector_set not in (0, 1):
                raise AsmError(f"{where}: vector set {vector_set} out of range")
            entry = self._check_entry(_number(match.group(2), self.symbols, where), where)
            places = [(4 * vector_set + lane, entry) for lane in range(4)]
        else:
            match = re.fullmatch(r"f\((\w+),(\w+),(\w+),(\w+)\)\.(\w+)", text)
            if match:
                entry = self._check_entry(_number(match.group(5), self.symbols, where), where)
                places = [(self._check_file(_number(match.group(i), self.symbols, where), where), entry)
                          for i in range(1, 5)]
            else:
                match = re.fullmatch(r"f\(([\w.,]+)\)", text)
                if match:
                    parts = match.group(1).split(",")
                    if len(parts) != 4:
                        raise AsmError(f"{where}: per-lane operand needs four places")
                    places = [self._register("f" + part, where) for part in parts]
                else:
                    places = [self._register(text, where)] * 4
        instruction.a_register = True
        for lane, (file, entry) in enumerate(places):
            fields[f"a{lane}_file"] = file
            fields[f"a{lane}_entry"] = entry
        if is_perm and len({file for file, _ in places}) != 4:
            raise AsmError(f"{where}: the four words of a PERM source need four different files")
        instruction.reads.extend(sorted(set(places)))

    def _round_key(self, text, where):
        match = re.fullmatch(r"rk(\w+?)(?:\.(hi|lo|yc|cy))?", text)
        if not match:
            return None
        index = _number(match.group(1), self.symbols, where)
        if not 0 <= index < 64:
            raise AsmError(f"{where}: round-key index {index} out of range 0..63")
        return index, match.group(2)

    def _literal(self, text, where):
        try:
            return _number(text, self.symbols, where)
        except AsmError:
            return None

    def _operand_b(self, text, fields, instruction, imm_parts, rk_uses, x1_op, where):
        text = text.replace(" ", "")
        round_key = self._round_key(text, where)
        if round_key:
            index, half = round_key
            if x1_op == "DESF":
                if half:
                    raise AsmError(f"{where}: DESF takes the whole round-key word")
                rk_uses.append(("desf", index, None))
                return
            if half not in ("hi", "lo"):
                raise AsmError(f"{where}: operand B needs rkN.hi or rkN.lo")
            fields["b_source"] = "RK"
            rk_uses.append(("b", index, half))
            return
        if text.startswith("f"):
            file, entry = self._register(text, where)
            fields["b_source"] = "REG"
            fields["b_file"], fields["b_entry"] = file, entry
            instruction.reads.append((file, entry))
            return
        value = self._literal(text, where)
        if value is None:
            raise AsmError(f"{where}: cannot read operand B {text!r}")
        if value == 0:
            fields["b_source"] = "ZERO"
        else:
            fields["b_source"] = "IMM"
            imm_parts["imm"] = value

    def _operand_c(self, text, fields, instruction, imm_parts, rk_uses, where):
        text = text.replace(" ", "")
        round_key = self._round_key(text, where)
        if round_key:
            index, half = round_key
            if half not in ("hi", "lo"):
                raise AsmError(f"{where}: operand C needs rkN.hi or rkN.lo")
            fields["c_source"] = "RK"
            rk_uses.append(("c", index, half))
            return
        if text.startswith("f"):
            file, entry = self._register(text, where)
            fields["c_source"] = "REG"
            fields["c_file"], fields["c_entry"] = file, entry
            instruction.reads.append((file, entry))
            return
        value = self._literal(text, where)
        if value is None:
            raise AsmError(f"{where}: cannot read operand C {text!r}")
        if value == 0:
            fields["c_source"] = "ZERO"
        else:
            fields["c_source"] = "IMM"
            imm_parts["imm"] = value

    def _destination(self, text, fields, instruction, is_perm, rk_uses, where):
        text = text.replace(" ", "")
        round_key = self._round_key(text, where)
        if round_key:
            index, kind = round_key
            if is_perm:
                if kind not in ("hi", "lo"):
                    raise AsmError(f"{where}: a PERM writes rkN.hi (bits 127:64) or rkN.lo (bits 63:0)")
                fields["dest"] = "RK_YC" if kind == "hi" else "RK_CY"
            else:
                if kind not in (None, "yc", "cy"):
                    raise AsmError(f"{where}: a 32-bit result writes rkN.yc or rkN.cy")
                fields["dest"] = "RK_CY" if kind == "cy" else "RK_YC"
            rk_uses.append(("dest", index, None))
            return
        match = re.fullmatch(r"out(\d)?", text)
        if match:
            if match.group(1) is None:
                if not is_perm:
                    raise AsmError(f"{where}: only a PERM writes the whole output register")
                fields["dest"] = "OUTALL"
            else:
                if is_perm:
                    raise AsmError(f"{where}: a PERM writes the whole output register (out)")
                word = int(match.group(1))
                if word > 3:
                    raise AsmError(f"{where}: output word {word} out of range")
                fields["dest"] = "OUTWORD"
                fields["d_file"] = word
            return
        match = re.fullmatch(r"v(\w+)\.(\w+)", text)
        if match:
            if not is_perm:
                raise AsmError(f"{where}: only a PERM writes a vector")
            vector_set = _number(match.group(1), self.symbols, where)
            if vector_set not in (0, 1):
                raise AsmError(f"{where}: vector set {vector_set} out of range")
            entry = self._check_entry(_number(match.group(2), self.symbols, where), where)
            fields["dest"] = "VECTOR"
            fields["d_file"], fields["d_entry"] = 4 * vector_set, entry
            instruction.writes.extend((4 * vector_set + j, entry) for j in range(4))
            return
        file, entry = self._register(text, where)
        if is_perm:
            raise AsmError(f"{where}: a PERM writes a vector, the output register or the round-key store")
        fields["dest"] = "WORD"
        fields["d_file"], fields["d_entry"] = file, entry
        instruction.writes.append((file, entry))

    def _clause(self, clause, fields, instruction, imm_parts, where):
        parts = clause.split()
        if not parts:
            return
        keyword, arguments = parts[0].lower(), parts[1:]

        def single():
            if len(arguments) != 1:
                raise AsmError(f"{where}: {keyword} takes one argument")
            return arguments[0]

        if keyword == "gap":
            value = _number(single(), self.symbols, where)
            if not 0 <= value <= 3:
                raise AsmError(f"{where}: gap {value} out of range 0..3")
            fields["gap"] = value
        elif keyword in ("jump", "loop"):
            self._set_seq(fields, keyword.upper(), where)
            instruction.target_label = single()
        elif keyword == "done":
            self._set_seq(fields, "DONE", where)
        elif keyword == "count":
            value = _number(single(), self.symbols, where)
            if not 1 <= value <= 31:
                raise AsmError(f"{where}: loop count {value} out of range 1..31")
            fields["loop_count"] = value
        elif keyword == "rk":
            value = _number("".join(arguments), self.symbols, where)
            if not -16 <= value <= 15:
                raise AsmError(f"{where}: round-key increment {value} out of range -16..15")
            fields["rk_inc"] = value
        elif keyword == "swap":
            fields["swap"] = 1
        elif keyword == "side":
            if arguments:
                raise AsmError(f"{where}: side takes no argument")
            instruction.side = True
        elif keyword == "imm":
            imm_parts["imm"] = _number(single(), self.symbols, where)
        elif keyword == "rot":
            value = _number(single(), self.symbols, where)
            if not 0 <= value <= 31:
                raise AsmError(f"{where}: rotate amount {value} out of range 0..31")
            imm_parts["rot"] = value
        elif keyword == "pat":
            value = _number(single(), self.symbols, where)
            if not 0 <= value < isa.PATTERNS:
                raise AsmError(f"{where}: pattern {value} out of range")
            imm_parts["pat"] = value
        else:
            raise AsmError(f"{where}: unknown clause {clause!r}")

    @staticmethod
    def _side_destination(fields, is_perm, where):
        dest = fields.get("dest")
        if is_perm and dest in ("RK_YC", "RK_CY"):
            if fields["rk_index"] >= isa.SIDE_ENTRIES:
                raise AsmError(f"{where}: side entry {fields['rk_index']} out of range 0..{isa.SIDE_ENTRIES - 1}")
            fields["rk_half"] = "HI" if dest == "RK_YC" else "LO"
        elif not is_perm and dest == "WORD":
            pass
        else:
            raise AsmError(f"{where}: side needs a PERM to rkN.hi or rkN.lo, or a word destination")
        fields["dest"] = "SIDE"

    @staticmethod
    def _set_seq(fields, name, where):
        if "seq" in fields:
            raise AsmError(f"{where}: two sequencer operations")
        fields["seq"] = name

    @staticmethod
    def _resolve_round_key(fields, rk_uses, where):
        indices = {index for _, index, _ in rk_uses}
        if len(indices) > 1:
            raise AsmError(f"{where}: one word reads or writes one round-key word, not {sorted(indices)}")
        if not rk_uses:
            return
        fields["rk_index"] = indices.pop()
        kinds = {kind: half for kind, _, half in rk_uses}
        if "dest" in kinds and len(kinds) > 1:
            raise AsmError(f"{where}: a word that writes the round-key store cannot read it")
        if "b" in kinds and "c" in kinds and kinds["b"] == kinds["c"]:
            raise AsmError(f"{where}: B and C take different halves of the round-key word")
        if "b" in kinds:
            fields["rk_half"] = kinds["b"].upper()
        elif "c" in kinds:
            fields["rk_half"] = "LO" if kinds["c"] == "hi" else "HI"

    @staticmethod
    def _resolve_immediate(fields, imm_parts, x1_op, where):
        uses_rot = x1_op == "ROTL" or fields.get("x2_op") == "ROTL"
        uses_pat = x1_op in isa.PERM_OPS or fields.get("dest") == "SIDE"
        if uses_rot and "rot" not in imm_parts:
            raise AsmError(f"{where}: ROTL needs a rot clause")
        if uses_pat and "pat" not in imm_parts:
            raise AsmError(f"{where}: a PERM or side word needs a pat clause")
        if "rot" in imm_parts and not uses_rot:
            raise AsmError(f"{where}: rot clause without ROTL")
        if "pat" in imm_parts and not uses_pat:
            raise AsmError(f"{where}: pat clause without a PERM or side word")
        if fields.get("x2_op") == "GFMUL" and "imm" not in imm_parts:
            raise AsmError(f"{where}: GFMUL needs its constants (imm clause)")
        value = imm_parts.get("imm")
        for name, width in (("rot", 5), ("pat", 6)):
            if name in imm_parts:
                if value is None:
                    value = imm_parts[name]
                elif value & ((1 << width) - 1) != imm_parts[name]:
                    raise AsmError(f"{where}: {name} {imm_parts[name]} and the immediate share imm [{width - 1}:0]")
        if value is not None:
            if not 0 <= value < 1 << 32:
                raise AsmError(f"{where}: immediate {value:#x} does not fit 32 bits")
            fields["imm"] = value

    @staticmethod
    def _check_read_ports(fields, instruction, is_perm, where):
        lane_reads = [dict() for _ in range(isa.LANES)]

        def read(lane, file, entry, what):
            previous = lane_reads[lane].get(file)
            if previous and previous[0] != entry:
                raise AsmError(f"{where}: lane {lane} reads file {file} at entries {previous[0]} ({previous[1]}) "
                               f"and {entry} ({what}) through one port")
            lane_reads[lane][file] = (entry, what)

        if instruction.a_register:
            for lane in range(isa.LANES):
                if is_perm:
                    for word in range(isa.LANES):
                        read(lane, fields[f"a{word}_file"], fields[f"a{word}_entry"], "A")
                else:
                    read(lane, fields[f"a{lane}_file"], fields[f"a{lane}_entry"], "A")
        for operand in ("b", "c"):
            if fields.get(f"{operand}_source") == "REG":
                for lane in range(isa.LANES):
                    read(lane, fields[f"{operand}_file"], fields[f"{operand}_entry"], operand.upper())

    # Placement and checks

    def assemble(self):
        if self.pending_labels or self.pending_entries:
            raise AsmError("label or entry at the end of the source")
        words = [None] * isa.UCODE_WORDS
        placed = {}
        entries = {}
        address = BODY_START
        for instruction in self.instructions:
            places = []
            for entry, where in instruction.entries:
                if entry in entries:
                    raise AsmError(f"{where}: jump-table word {entry} is already used at {entries[entry]}")
                entries[entry] = where
                places.append(entry)
            if not places:
                if address >= isa.UCODE_WORDS:
                    raise AsmError(f"{instruction.where()}: microcode store full ({isa.UCODE_WORDS} words)")
                places.append(address)
                address += 1
            instruction.address = places[0]
            instruction.places = places
            for label, where in instruction.labels:
                if label in self.labels:
                    raise AsmError(f"{where}: label {label} defined twice")
                self.labels[label] = places[0]
            for place in places:
                placed[place] = instruction
        self.end_address = address

        # Resolve targets and encode
        for instruction in self.instructions:
            if instruction.target_label is not None:
                if instruction.target_label.isdigit():
                    self.labels.setdefault(instruction.target_label, int(instruction.target_label))
                if instruction.target_label not in self.labels:
                    raise AsmError(f"{instruction.where()}: undefined label {instruction.target_label}")
                instruction.fields["target"] = self.labels[instruction.target_label]
            for place in instruction.places:
                if place < BODY_START and instruction.fields.get("seq", "NEXT") == "NEXT":
                    raise AsmError(f"{instruction.where()}: a jump-table word must JUMP or end with DONE")
                words[place] = isa.encode(**instruction.fields)

        # End every unused jump-table word at once
        # A reserved cipher value starts at one of these words and would otherwise run into the next program.
        # Jump with gap 3 to one shared DONE word rather than end in the jump-table word. The sequencer takes a
        # thread's response fields when its DONE is decoded, so a DONE decoded within four cycles of the thread's
        # previous one would overwrite them before that one reaches WB.
        filled = [place for place in range(BODY_START) if words[place] is None]
        if filled:
            if address >= isa.UCODE_WORDS:
                raise AsmError(f"no word left for the DONE of the unused jump-table words ({isa.UCODE_WORDS} words)")
            words[address] = isa.encode(seq="DONE")
            for place in filled:
                words[place] = isa.encode(seq="JUMP", target=address, gap=3)
        self._check_hazards(placed)
        self._check_done_distance(words, placed)
        return Program(words, placed, dict(self.labels), entries, filled)

    @staticmethod
    def _check_done_distance(words, placed):
        # Follow each block program from its first word until its DONE or the fifth cycle
        # The sequencer copies the response fields at DONE decode and reads them at WB four cycles later, and the
        # thread may start its next block in between. A DONE that issues fewer than four cycles after its block's
        # first word would overwrite the fields of the previous DONE before they reach WB.
        for start in range(isa.ENTRY_WORDS // 2):
            address = start
            cycle = 0
            counter = 0
            while cycle <= DONE_MIN_CYCLE and 0 <= address < isa.UCODE_WORDS and words[address] is not None:
                fields = isa.decode_names(words[address])
                seq = fields["seq"]
                if seq == "DONE":
                    if cycle < DONE_MIN_CYCLE:
                        where = placed[address].where() if address in placed else f"word {address}"
                        raise AsmError(f"{where}: DONE issues {cycle} cycles after the first word of block program "
                                       f"{start}; a block program must issue for five cycles before its DONE is "
                                       f"decoded (add gap)")
                    break

                # Step the loop counter and the address as the sequencer does
                falls_through = seq == "LOOP" and counter == 1
                if fields["loop_count"]:
                    counter = fields["loop_count"]
                elif seq == "LOOP":
                    counter = (counter - 1) % 32
                if seq == "JUMP" or (seq == "LOOP" and not falls_through):
                    address = fields["target"]
                else:
                    address += 1
                cycle += 1 + fields["gap"]

    def _check_hazards(self, placed):
        for address, instruction in placed.items():
            if instruction.fields.get("gap", 0) or not instruction.writes:
                continue
            toggle = instruction.fields.get("swap", 0)
            seq = instruction.fields.get("seq", "NEXT")
            edges = []
            if seq == "NEXT":
                edges.append((address + 1, toggle))
            elif seq == "JUMP":
                edges.append((instruction.fields["target"], toggle))
            elif seq == "LOOP":
                edges.append((instruction.fields["target"], toggle))
                edges.append((address + 1, 0))
            for successor_address, edge_toggle in edges:
                successor = placed.get(successor_address)
                if successor is None:
                    raise AsmError(f"{instruction.where()}: flow reaches empty word {successor_address}")
                reads = {(file ^ (4 * edge_toggle), entry) for file, entry in successor.reads}
                clash = reads & set(instruction.writes)
                if clash:
                    file, entry = sorted(clash)[0]
                    raise AsmError(f"{successor.where()}: reads f{file ^ (4 * edge_toggle)}.{entry}, written by "
                                   f"{instruction.where()} one cycle before (distance 1; add gap)")


def _a_text(fields, is_perm):
    source = fields["a_source"]
    if source == "ZERO":
        return "zero"
    if source in ("BLOCK", "KEYHI"):
        name = "blk" if source == "BLOCK" else "khi"
        if is_perm:
            return name
        words = [fields[f"a{lane}_file"] & 3 for lane in range(isa.LANES)]
        if len(set(words)) == 1:
            return f"{name}.{words[0]}"
        return f"{name}({','.join(str(w) for w in words)})"
    places = [(fields[f"a{lane}_file"], fields[f"a{lane}_entry"]) for lane in range(isa.LANES)]
    if len(set(places)) == 1 and not is_perm:
        return f"f{places[0][0]}.{places[0][1]}"
    if len({entry for _, entry in places}) == 1 and not is_perm:
        return f"f({','.join(str(file) for file, _ in places)}).{places[0][1]}"
    return f"f({','.join(f'{file}.{entry}' for file, entry in places)})"


def _operand_text(fields, operand, index, half):
    source = fields[f"{operand}_source"]
    if source == "REG":
        return f"f{fields[f'{operand}_file']}.{fields[f'{operand}_entry']}"
    if source == "RK":
        return f"rk{index}.{half}"
    if source == "IMM":
        return f"{fields['imm']:#010x}"
    return "0"


def disassemble(word):
    """Return the assembler text of one microcode word, with numeric targets."""
    fields = isa.decode_names(word)
    x1_op = fields["x1_op"]
    is_perm = x1_op in isa.PERM_OPS
    index = fields["rk_index"]
    b_half = fields["rk_half"].lower()
    c_half = "lo" if b_half == "hi" else "hi"
    if x1_op == "PASS" and fields["dest"] == "NONE":
        text = "nop"
    else:
        text = f"{x1_op.lower()} {_a_text(fields, is_perm)}"
        if x1_op == "DESF":
            text += f", rk{index}"
        elif fields["b_source"] != "ZERO" or x1_op not in ("PASS", "ROTL") + isa.PERM_OPS:
            text += ", " + _operand_text(fields, "b", index, b_half)
        if fields["x2_op"] != "PASS":
            text += f" / {fields['x2_op'].lower()}"
        if fields["c_source"] != "ZERO":
            text += " ^ " + _operand_text(fields, "c", index, c_half)

        # Destination
        dest = fields["dest"]
        if dest == "WORD":
            text += f" -> f{fields['d_file']}.{fields['d_entry']}"
        elif dest == "VECTOR":
            text += f" -> v{fields['d_file'] >> 2}.{fields['d_entry']}"
        elif dest == "OUTWORD":
            text += f" -> out{fields['d_file'] & 3}"
        elif dest == "OUTALL":
            text += " -> out"
        elif dest in ("RK_YC", "RK_CY"):
            kind = ("hi" if dest == "RK_YC" else "lo") if is_perm else dest[3:].lower()
            text += f" -> rk{index}.{kind}"
        elif dest == "SIDE" and is_perm:
            text += f" -> rk{index}.{b_half}"
        elif dest == "SIDE":
            text += f" -> f{fields['d_file']}.{fields['d_entry']}"

    # Clauses
    clauses = []
    if fields["gap"]:
        clauses.append(f"gap {fields['gap']}")
    if fields["seq"] in ("JUMP", "LOOP"):
        clauses.append(f"{fields['seq'].lower()} {fields['target']}")
    elif fields["seq"] == "DONE":
        clauses.append("done")
    if fields["loop_count"]:
        clauses.append(f"count {fields['loop_count']}")
    if fields["rk_inc"]:
        clauses.append(f"rk {fields['rk_inc']:+d}")
    if fields["swap"]:
        clauses.append("swap")
    if "ROTL" in (x1_op, fields["x2_op"]):
        clauses.append(f"rot {fields['imm'] & 31}")
    if fields["dest"] == "SIDE":
        clauses.append("side")
    if is_perm or fields["dest"] == "SIDE":
        clauses.append(f"pat {fields['imm'] & 63}")
    if fields["x2_op"] == "GFMUL":
        clauses.append(f"imm {fields['imm']:#010x}")
    return " ; ".join([text] + clauses)


def encode_line(text, symbols=None, entries=isa.THREAD_ENTRIES):
    """Return the word of one instruction line whose targets are numbers."""
    instruction = Assembler(symbols, entries)._instruction(text, "<line>", 1)
    if instruction.target_label is not None:
        if not instruction.target_label.isdigit():
            raise AsmError(f"<line>: target {instruction.target_label} is not a word number")
        instruction.fields["target"] = int(instruction.target_label)
    return isa.encode(**instruction.fields)


def assemble_files(paths, symbols=None, entries=isa.THREAD_ENTRIES):
    assembler = Assembler(symbols, entries)
    for path in paths:
        assembler.add_file(path)
    return assembler.assemble()


def assemble_text(text, symbols=None, entries=isa.THREAD_ENTRIES):
    assembler = Assembler(symbols, entries)
    assembler.add_text(text)
    return assembler.assemble()
