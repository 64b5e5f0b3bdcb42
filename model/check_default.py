import argparse
import contextlib
import io
import sys
import tempfile
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import gen_cases
    import gen_lane_cases
else:
    from . import gen_cases
    from . import gen_lane_cases


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Fails unless the model at its default settings writes exactly the committed test vectors.")
    parser.add_argument("--cases", type=Path, default=gen_cases.CASES, help="directory of the committed vectors")
    args = parser.parse_args(argv)

    # both generators write into a scratch directory
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch) / "tests" / "cases"
        gen_cases.CASES = scratch
        gen_lane_cases.CASES = scratch
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.main([])
            gen_lane_cases.main([])
        written = sorted(scratch.iterdir())
        if not written:
            print("FAIL: the generators wrote no vectors")
            return 1

        # compare file by file
        failed = 0
        for path in written:
            committed = args.cases / path.name
            if not committed.is_file():
                print(f"FAIL: {path.name} is not in {args.cases}")
                failed += 1
            elif committed.read_bytes() != path.read_bytes():
                print(f"FAIL: {path.name} differs from the model's default output")
                failed += 1

    if failed:
        print(f"FAIL: {failed} of {len(written)} vector files differ")
        return 1
    print(f"PASS: all {len(written)} vector files equal the model's default output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
