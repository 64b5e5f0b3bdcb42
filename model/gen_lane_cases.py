import argparse
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import ident
else:
    from . import ident

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# COMMAND WORD
LOAD, MAC, WRITE, READ, STORE = 1, 2, 3, 4, 5
SHIFTS = (2, 6, 8, 8)
LATENCY = 4                        # lines from a command to its result
SETTLE = LATENCY + 2               # lines within which a reset may still stop a command's bank write
BANK_GUARD = 3                     # lines kept free of READ and STORE on each side of a WRITE
DEPTH = 8192                       # lines the testbench holds
OPERAND_MAX = (1 << 17) - 1
OPERAND_MIN = -(1 << 17)

# LINE FLAGS
RUN = 1                            # rst_n high for the whole line
PULSE = 2                          # rst_n low for the first quarter of the line only


def command_word(op, sel_a=0, sel_b=0, delay_b=0, conj=0, clear=0, subtract=0, pre=0, emit=0, scale=0,
                 address=0):
    return (op | sel_a << 3 | sel_b << 5 | delay_b << 7 | conj << 8 | clear << 9 | subtract << 10
            | pre << 11 | emit << 12 | scale << 13 | address << 15)


def bus_word(slots):
    word = 0
    for s, (re, im) in enumerate(slots):
        word |= ((re & 0x3FFFF) << 18 | (im & 0x3FFFF)) << (36 * s)
    return word


def line_word(flags, command, bus, valid, result):
    return flags << 240 | command << 212 | bus << 68 | valid << 64 | result


# LANE AS SPECIFIED

class Lane:
    def __init__(self):
        self.acc = None
        self.held = None               # (slot, value) recorded by the last LOAD or MAC
        self.bank = {}

    def execute(self, fields, slots):
        op = fields["op"]
        if op == LOAD:
            self.held = (fields["sel_b"], slots[fields["sel_b"]])
            return None
        if op == MAC:
            a = slots[fields["sel_a"]]
            if fields["delay_b"]:
                assert self.held is not None and self.held[0] == fields["sel_b"]
                b = self.held[1]
            else:
                b = slots[fields["sel_b"]]
            product = ident.lane_sum([a[0]], [a[1]], [b[0]], [b[1]], conj=bool(fields["conj"]),
                                     pre=bool(fields["pre"]))
            if fields["clear"]:
                assert not fields["subtract"]
                base = (0, 0)
            else:
                assert self.acc is not None
                base = self.acc
            self.acc = ident.complex_mac(base, product, (1, 0), subtract=bool(fields["subtract"]))
            self.held = (fields["sel_b"], slots[fields["sel_b"]])
            if fields["emit"]:
                return ident.bank_word(*ident.lane_scale(self.acc, SHIFTS[fields["scale"]]))
            return None
        if op == WRITE:
            assert self.acc is not None
            word = ident.bank_word(*ident.lane_scale(self.acc, SHIFTS[fields["scale"]]))
            self.bank[fields["address"]] = word
            return word
        if op == READ:
            return self.bank[fields["address"]]
        if op == STORE:
            parts = (slots[0][0], slots[0][1], slots[1][0], slots[1][1])
            word = 0
            for part in parts:
                word = word << 16 | (part & 0xFFFF)
            self.bank[fields["address"]] = word
            return None
        raise ValueError(op)


# SEQUENCE OF LINES

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lane = Lane()
        self.lines = []                # [flags, command, bus]
        self.results = {}              # line -> result word
        self.flight = []               # (line, fields, acc before)
        self.writes = []
        self.accesses = []
        self.reset(4)

    # operands
    def operand(self):
        pick = self.rng.random()
        if pick < 0.15:
            return self.rng.choice((OPERAND_MIN, OPERAND_MAX, 0, -1, 1, OPERAND_MIN + 1))
        if pick < 0.3:
            return self.rng.randint(-64, 64)
        return self.rng.randint(OPERAND_MIN, OPERAND_MAX)

    def slots(self):
        return [(self.operand(), self.operand()) for _ in range(4)]

    @property
    def line(self):
        return len(self.lines)

    def put(self, flags, command, slots):
        self.lines.append([flags, command, bus_word(slots)])
        self.flight = [entry for entry in self.flight if entry[0] + SETTLE > self.line]

    def idle(self, count=1):
        for _ in range(count):
            self.put(RUN, 0, self.slots())

    # commands
    def issue(self, op, slots=None, **fields):
        fields = dict(op=op, **fields)
        for key in ("sel_a", "sel_b", "delay_b", "conj", "clear", "subtract", "pre", "emit", "scale",
                    "address"):
            fields.setdefault(key, 0)
        if op in (READ, STORE):
            while self.writes and self.line - self.writes[-1] <= BANK_GUARD:
                self.idle()
        if op == WRITE:
            while self.accesses and self.line - self.accesses[-1] <= BANK_GUARD:
                self.idle()
        if op == MAC and fields["delay_b"]:
            fields["sel_b"] = self.lane.held[0]
        slots = slots or self.slots()
        before = self.lane.acc
        result = self.lane.execute(fields, slots)
        if result is not None:
            self.results[self.line + LATENCY] = result
        if op == WRITE:
            self.writes.append(self.line)
        elif op in (READ, STORE):
            self.accesses.append(self.line)
        self.flight.append((self.line, fields, before))
        self.put(RUN, command_word(**fields), slots)

    def mac(self, slots=None, **fields):
        fields.setdefault("sel_a", self.rng.randrange(4))
        fields.setdefault("sel_b", self.rng.randrange(4))
        if self.lane.acc is None:
            fields["clear"] = 1
        if fields.get("clear"):
            fields["subtract"] = 0
        self.issue(MAC, slots, **fields)

    def random_mac(self, **fields):
        for key in ("conj", "subtract", "pre", "emit"):
            fields.setdefault(key, self.rng.randrange(2))
        fields.setdefault("scale", self.rng.randrange(4))
        if self.lane.held is None:
            fields["delay_b"] = 0
        fields.setdefault("delay_b", int(self.rng.random() < 0.2))
        self.mac(**fields)

    # reset: a command still in flight is dropped with its result. One that has only reached the
    # lane's input registers has changed nothing; later ones leave their accumulator, held
    # operand or bank word unknown. The bank write of a WRITE may land after its result, so a
    # word written up to SETTLE lines before the reset is unknown as well.
    def reset(self, count):
        killed = list(self.flight)
        for line in [line for line in self.results if line > self.line]:
            del self.results[line]
        for line, fields, before in killed:
            age = self.line - line
            if age > LATENCY - 1 and fields["op"] not in (WRITE, STORE):
                continue
            if fields["op"] == MAC and age == 1:
                self.lane.acc = before
            if fields["op"] in (LOAD, MAC):
                self.lane.held = None
            if fields["op"] in (WRITE, STORE):
                self.lane.bank.pop(fields["address"], None)
        if any(fields["op"] == MAC and 1 < self.line - line < LATENCY for line, fields, _ in killed):
            self.lane.acc = None
        for _ in range(count):
            self.put(0, 0, self.slots())
        self.flight = []

    def pulse(self):
        self.reset(0)
        self.put(PULSE, 0, self.slots())
        self.flight = []

    def words(self):
        self.idle(LATENCY + 4)
        assert len(self.lines) <= DEPTH
        out = []
        for index, (flags, command, bus) in enumerate(self.lines):
            result = self.results.get(index)
            out.append(line_word(flags, command, bus, int(result is not None), result or 0))
        return out

    def write(self, directory):
        path = directory / f"lane_{self.name}.hex"
        text = [f"// made by model/gen_lane_cases.py from the bit-exact model: "
                f"python3 model/gen_lane_cases.py {self.name}"]
        text += [f"{word:061x}" for word in self.words()]
        path.write_text("\n".join(text) + "\n")
        return path


# TESTS

def case_mac(case):
    rng = case.rng
    for scale in range(4):
        for conj in (0, 1):
            for pre in (0, 1):
                for _ in range(3):
                    length = rng.randint(1, 12)
                    for k in range(length):
                        last = k == length - 1
                        case.mac(clear=int(k == 0), conj=conj, pre=pre, scale=scale,
                                 subtract=rng.randrange(2), emit=int(last or rng.random() < 0.3))
                    case.idle(rng.choice((0, 0, 1, 3)))

    # rounding of the pre-shifted product at and around one half
    for value in (31, 32, 33, 95, 96, 97, -31, -32, -33, -96, -97):
        for conj in (0, 1):
            slots = case.slots()
            slots[0] = (value, 0)
            slots[1] = (1, 0)
            case.mac(slots, sel_a=0, sel_b=1, clear=1, pre=1, conj=conj, emit=1, scale=0)
            slots = case.slots()
            slots[2] = (0, value)
            slots[3] = (0, 1)
            case.mac(slots, sel_a=2, sel_b=3, clear=1, pre=1, conj=conj, emit=1, scale=0)

    # saturation of every scale and wrap of the accumulator
    for scale in range(4):
        for sign in (1, -1):
            slots = [(OPERAND_MIN, OPERAND_MIN)] * 4
            for k in range(40):
                case.mac(slots, sel_a=0, sel_b=1, clear=int(k == 0), conj=1, subtract=int(sign < 0 and k > 0),
                         emit=1, scale=scale)
    for scale in range(4):
        slots = [(OPERAND_MIN, OPERAND_MAX)] * 4
        for k in range(36):
            case.mac(slots, sel_a=0, sel_b=1, clear=int(k == 0), emit=int(k % 3 == 2), scale=scale)
        case.idle(2)

    # long chains with sparse emits
    for _ in range(6):
        case.mac(clear=1)
        for k in range(rng.randint(20, 60)):
            case.random_mac(delay_b=0, emit=int(rng.random() < 0.1))
        case.mac(emit=1, scale=rng.randrange(4))
        case.idle(rng.randint(0, 12))

    # chains without emit return nothing
    for _ in range(4):
        for k in range(8):
            case.random_mac(delay_b=0, emit=0, clear=int(k == 0))
        case.idle(6)
        case.mac(emit=1)
        case.idle(6)


def case_delay(case):
    rng = case.rng

    # LOAD, then one delayed MAC
    for slot in range(4):
        for gap in (0, 1, 2, 5, 12):
            case.issue(LOAD, sel_b=slot)
            case.idle(gap)
            case.mac(delay_b=1, sel_a=rng.randrange(4), clear=1, conj=rng.randrange(2), emit=1,
                     scale=rng.randrange(4))
            case.idle(rng.randrange(3))

    # LOAD after LOAD: the later one counts
    for _ in range(8):
        case.issue(LOAD, sel_b=rng.randrange(4))
        case.idle(rng.randrange(2))
        case.issue(LOAD, sel_b=rng.randrange(4))
        case.mac(delay_b=1, clear=1, emit=1)

    # WRITE, READ and STORE between the LOAD and its use leave the held operand alone
    address = 0x40
    for _ in range(8):
        case.mac(clear=1, emit=0)
        case.issue(LOAD, sel_b=rng.randrange(4))
        for op in rng.sample((WRITE, READ, STORE), 3):
            if op == READ and address not in case.lane.bank:
                op = STORE
            case.issue(op, address=address, scale=rng.randrange(4))
        case.mac(delay_b=1, clear=0, emit=1, scale=rng.randrange(4))
        address += 1

    # streams of delayed MACs, each taking the slot of the MAC before
    for _ in range(6):
        slot = rng.randrange(4)
        case.issue(LOAD, sel_b=slot)
        for k in range(rng.randint(6, 20)):
            case.mac(delay_b=1, sel_b=slot, clear=int(k == 0), conj=1, pre=1, emit=int(rng.random() < 0.3))
        case.mac(delay_b=1, emit=1, scale=2)
        case.idle(rng.randint(0, 8))

    # delayed and direct MACs mixed, the direct ones also recording their slot
    case.issue(LOAD, sel_b=0)
    for k in range(200):
        case.random_mac(delay_b=int(rng.random() < 0.6), emit=int(rng.random() < 0.4))
        if rng.random() < 0.1:
            case.issue(LOAD, sel_b=rng.randrange(4))
        if rng.random() < 0.1:
            case.idle(rng.randint(1, 10))


def case_bank(case):
    rng = case.rng
    addresses = list(range(256))

    # every address stored, then read back to back
    rng.shuffle(addresses)
    for address in addresses:
        case.issue(STORE, address=address)
    for address in range(256):
        case.issue(READ, address=address)
    case.idle(3)

    # STORE then READ of the same word at once
    for _ in range(24):
        address = rng.randrange(256)
        case.issue(STORE, address=address)
        case.issue(READ, address=address)
        if rng.random() < 0.5:
            case.issue(READ, address=rng.choice(list(case.lane.bank)))

    # WRITE of every scale, read back later
    for scale in range(4):
        for _ in range(6):
            address = rng.randrange(256)
            for k in range(rng.randint(1, 6)):
                case.random_mac(clear=int(k == 0), delay_b=0, emit=0)
            case.issue(WRITE, address=address, scale=scale)
            case.issue(READ, address=address)
            case.issue(READ, address=rng.choice(list(case.lane.bank)))

    # WRITE right after a MAC, and a MAC right after a WRITE
    for _ in range(12):
        case.mac(clear=1)
        case.mac(emit=rng.randrange(2), scale=rng.randrange(4))
        case.issue(WRITE, address=rng.randrange(256), scale=rng.randrange(4))
        case.mac(emit=1, scale=rng.randrange(4))
        case.issue(WRITE, address=rng.randrange(256), scale=rng.randrange(4))
        case.issue(WRITE, address=rng.randrange(256), scale=rng.randrange(4))

    # overwrites by both paths
    for _ in range(12):
        address = rng.randrange(256)
        case.issue(STORE, address=address)
        case.mac(clear=1)
        case.issue(WRITE, address=address, scale=rng.randrange(4))
        case.issue(READ, address=address)
        case.issue(STORE, address=address)
        case.issue(READ, address=address)
        case.idle(rng.randrange(6))

    for address in range(256):
        if address in case.lane.bank:
            case.issue(READ, address=address)


def case_traffic(case):
    rng = case.rng
    for _ in range(4):
        case.issue(STORE, address=rng.randrange(256))
    case.mac(clear=1)
    case.issue(LOAD, sel_b=rng.randrange(4))
    for _ in range(1200):
        pick = rng.random()
        if pick < 0.45:
            case.random_mac(clear=int(rng.random() < 0.1))
        elif pick < 0.55:
            case.issue(LOAD, sel_b=rng.randrange(4))
        elif pick < 0.63:
            case.issue(WRITE, address=rng.randrange(256), scale=rng.randrange(4))
        elif pick < 0.75:
            case.issue(READ, address=rng.choice(list(case.lane.bank)))
        elif pick < 0.83:
            case.issue(STORE, address=rng.randrange(256))
        elif pick < 0.95:
            case.idle(rng.randint(1, 3))
        else:
            case.idle(rng.randint(6, 30))


def prepare(case, address):
    """Known accumulator, held operand and bank word ahead of a reset."""
    case.mac(clear=1, emit=1)
    case.mac(emit=0)
    case.issue(LOAD, sel_b=case.rng.randrange(4))
    case.issue(STORE, address=address)
    case.idle(4)


def after_reset(case, address):
    """Traffic that shows a stale command, result or accumulation."""
    rng = case.rng
    case.idle(1)
    if case.lane.acc is not None:
        case.mac(emit=1, scale=rng.randrange(4))
    if case.lane.held is None:
        case.issue(LOAD, sel_b=rng.randrange(4))
    case.mac(delay_b=1, emit=1)
    case.mac(emit=0)
    if address in case.lane.bank:
        case.issue(READ, address=address)
    case.issue(WRITE, address=address ^ 0x80, scale=rng.randrange(4))
    case.idle(2)
    case.mac(emit=1)
    case.idle(3)
    case.issue(READ, address=address ^ 0x80)
    case.idle(6)


def case_reset(case):
    rng = case.rng
    kinds = (
        dict(op=LOAD),
        dict(op=MAC, emit=0),
        dict(op=MAC, emit=1),
        dict(op=WRITE),
        dict(op=READ),
        dict(op=STORE),
    )
    address = 0
    for kind in kinds:
        for age in range(1, LATENCY + 1):
            for width in (0, 1, 3):
                address = (address + 1) % 128
                prepare(case, address)
                fields = dict(kind)
                op = fields.pop("op")
                if op == MAC:
                    case.mac(clear=0, scale=rng.randrange(4), **fields)
                elif op == LOAD:
                    case.issue(LOAD, sel_b=rng.randrange(4))
                else:
                    case.issue(op, address=address, scale=rng.randrange(4))
                case.idle(age - 1)
                if width:
                    case.reset(width)
                else:
                    case.pulse()
                after_reset(case, address)

    # a full pipeline of results dropped at each depth
    for age in range(1, LATENCY + 1):
        for width, variant in ((0, READ), (2, READ), (0, WRITE), (2, WRITE)):
            address = (address + 1) % 128
            prepare(case, address)
            if variant == READ:
                case.mac(emit=1)
                case.issue(READ, address=address)
                case.mac(emit=1)
            else:
                case.mac(emit=1)
                case.issue(WRITE, address=address ^ 0x40)
                case.mac(emit=1)
            case.idle(age - 1)
            if width:
                case.reset(width)
            else:
                case.pulse()
            after_reset(case, address)

    # back to back resets with traffic between
    for _ in range(8):
        address = (address + 1) % 128
        prepare(case, address)
        for _ in range(rng.randint(1, 6)):
            case.random_mac(emit=1)
        case.reset(rng.randint(1, 3))
        case.pulse()
        after_reset(case, address)


TESTS = {
    "mac": case_mac,
    "delay": case_delay,
    "bank": case_bank,
    "traffic": case_traffic,
    "reset": case_reset,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the lane testbench's cases into tests/cases.")
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    args = parser.parse_args(argv)
    CASES.mkdir(parents=True, exist_ok=True)
    for seed, name in enumerate(TESTS):
        if name not in args.tests:
            continue
        case = Case(name, seed + 1)
        TESTS[name](case)
        path = case.write(CASES)
        print(f"{path.relative_to(CASES.parent.parent)}: {len(case.lines)} lines, {len(case.results)} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
