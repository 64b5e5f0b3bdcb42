import argparse
import sys
from pathlib import Path

OP_EXPECT = 0x02
OP_POLL = 0x03
OP_STREAM = 0x05
OP_LOOP = 0x0B
OP_LOOP_TAIL = 0x0C
OP_CLIP = 0x0F

STREAM_BACKGROUND = 32
FULL_SCALE = (0x1FFF, 0xE000)   # +8191 and -8192 in the 16-bit halves of an expected word
ADDRESS_ID = 0x000
ADDRESS_IRQ_STATUS = 0x00C
OUT_CLIP = 1 << 3
VERSION_FIELD = 0xFF << 8
VERSIONS = (1, 2)


class Line:
    def __init__(self, text):
        self.text = text
        code, self.note = (text.split("//", 1) + [""])[:2]
        words = [int(word, 16) for word in code.split()]
        if len(words) != 4:
            raise ValueError(f"not four words: {text!r}")
        head, self.a, self.b, self.c = words
        self.op = head >> 24
        self.address = (head >> 12) & 0xFFF
        self.head = head


def explained(base, revision):
    """True where two program lines differ only by what revision 2 adds:
    IRQ_STATUS[3] in an expected or polled value, or ID.VERSION."""
    if base.head != revision.head or base.c != revision.c or base.note != revision.note:
        return False
    if base.op in (OP_EXPECT, OP_POLL) and base.address == ADDRESS_IRQ_STATUS:
        return (base.a ^ revision.a) & ~OUT_CLIP == 0 and (base.b ^ revision.b) & ~OUT_CLIP == 0
    if base.op == OP_EXPECT and base.address == ADDRESS_ID and base.b == revision.b:
        version = ((base.a & VERSION_FIELD) >> 8, (revision.a & VERSION_FIELD) >> 8)
        return (base.a ^ revision.a) & ~VERSION_FIELD == 0 and version == VERSIONS
    return False


def segment(line):
    if line.op in (OP_STREAM, OP_LOOP_TAIL):
        return True
    return line.op == OP_LOOP and not line.c & STREAM_BACKGROUND


def full_scale(word):
    return (word >> 16) in FULL_SCALE or (word & 0xFFFF) in FULL_SCALE


def check_clips(name, program, expected):
    """A clip check after a segment whose outputs are all compared must name
    exactly the full-scale words among them, and one after a partly compared
    segment must not leave any of them out."""
    faults = []
    position = 0
    for index, line in enumerate(program):
        if not segment(line):
            continue
        if line.op == OP_STREAM:
            count, skip = line.b, line.c >> 8
        elif line.op == OP_LOOP_TAIL:
            count, skip = line.a - (line.c >> 8), line.c >> 8
        else:
            count, skip = 3 * line.b, None
        words = expected[position:position + count]
        position += count
        if index + 1 >= len(program) or program[index + 1].op != OP_CLIP:
            continue
        clip = program[index + 1]
        seen = [offset for offset, word in enumerate(words) if full_scale(word)]
        if skip == 0:
            want = (len(seen), seen[0], seen[-1]) if seen else (0, 0, 0)
            if (clip.a, clip.b, clip.c) != want:
                faults.append(f"{name}: clip check at line {index + 3} gives {clip.a} from {clip.b} to {clip.c}, "
                              f"the expected outputs {want[0]} from {want[1]} to {want[2]}")
        elif seen and (skip is None or clip.a < len(seen) or clip.c != skip + seen[-1]):
            faults.append(f"{name}: clip check at line {index + 3} leaves out full-scale expected outputs")
    return faults


def compare_program(name, base_text, revision_text, expected):
    """Returns the faults of a revision 2 program against revision 1's, and
    the number of full-scale outputs that its clip checks expect."""
    faults = []
    base_lines = base_text.splitlines()
    revision_lines = revision_text.splitlines()
    if base_lines[:1] != revision_lines[:1]:
        faults.append(f"{name}: header differs")
    base_program = [Line(text) for text in base_lines[1:]]
    revision_program = [Line(text) for text in revision_lines[1:]]

    # every segment is followed by exactly one clip check, and nothing else gets one
    kept = []
    clips = 0
    for index, line in enumerate(revision_program):
        if line.op != OP_CLIP:
            kept.append(line)
            continue
        before = revision_program[index - 1] if index > 0 else None
        if before is None or not segment(before):
            faults.append(f"{name}: clip check at line {index + 2} follows no segment")
        if line.address != ADDRESS_IRQ_STATUS or (line.a == 0 and (line.b or line.c)) or line.b > line.c:
            faults.append(f"{name}: clip check at line {index + 2} is malformed: {line.text}")
        clips += line.a
    for index, line in enumerate(revision_program[:-1]):
        if segment(line) and revision_program[index + 1].op != OP_CLIP:
            faults.append(f"{name}: segment at line {index + 2} has no clip check")

    # the rest equals revision 1, line for line
    if len(kept) != len(base_program):
        faults.append(f"{name}: {len(kept)} operations besides the clip checks, revision 1 has {len(base_program)}")
    faults += check_clips(name, revision_program, expected)
    for number, (base, revision) in enumerate(zip(base_program, kept), start=1):
        if base.text != revision.text and not explained(base, revision):
            faults.append(f"{name}: operation {number} differs: {base.text!r} became {revision.text!r}")
    return faults, clips


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Fails unless revision 2's vectors equal revision 1's but for OUT_CLIP and ID.VERSION.")
    parser.add_argument("--base", type=Path, required=True, help="revision 1's committed vectors")
    parser.add_argument("--revision", type=Path, required=True, help="vectors written by the patched model")
    args = parser.parse_args(argv)

    base_files = sorted(path.name for path in args.base.iterdir() if path.is_file())
    revision_files = sorted(path.name for path in args.revision.iterdir() if path.is_file())
    if not base_files or not revision_files:
        print("FAIL: no vectors to compare")
        return 1

    faults = []
    clips = 0
    programs = 0
    for name in sorted(set(base_files) | set(revision_files)):
        if name not in revision_files:
            faults.append(f"{name}: missing from {args.revision}")
            continue
        if name not in base_files:
            faults.append(f"{name}: not in {args.base}")
            continue
        base = (args.base / name).read_bytes()
        revision = (args.revision / name).read_bytes()
        if name.endswith(".prog.hex"):
            expect_path = args.revision / name.replace(".prog.hex", ".expect.hex")
            try:
                expected = [int(text, 16) for text in expect_path.read_text().splitlines()[1:]]
                found, count = compare_program(name, base.decode(), revision.decode(), expected)
            except (OSError, ValueError) as error:
                found, count = [f"{name}: {error}"], 0
            faults += found
            clips += count
            programs += 1
            print(f"{name}: {count} full-scale outputs expected by its clip checks")
        elif base != revision:
            faults.append(f"{name}: differs from revision 1")

    # the patched model must have written the vectors, so they check the new bit
    if programs and clips == 0:
        faults.append("no program expects a full-scale output, so none checks IRQ_STATUS[3] being set")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} differences that OUT_CLIP and ID.VERSION do not explain")
        return 1
    print(f"PASS: {len(revision_files)} files, {programs} programs differ from revision 1 only by OUT_CLIP "
          f"and ID.VERSION")
    return 0


if __name__ == "__main__":
    sys.exit(main())
