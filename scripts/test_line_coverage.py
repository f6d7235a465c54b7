#!/usr/bin/env python3
"""Line coverage script tests: the small case adds up, and every damaged input fails."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SCRIPT = os.path.join(HERE, "line_coverage.py")
CASE = os.path.join(ROOT, "tests", "cases", "coverage-small.dat")
SOURCE = "rtl/common/ct_sync.sv"


def run(data, sources, target):
    result = subprocess.run([sys.executable, SCRIPT, "--root", ROOT, "--target", str(target), data]
                            + sources, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = 0

    def report(name, passed, output):
        nonlocal failures
        print(f"line coverage test {name}: {'ok' if passed else 'FAILED'}")
        if not passed:
            failures += 1
            print(output)

    with open(CASE, encoding="utf-8") as handle:
        good = handle.read()
    lines = good.splitlines(keepends=True)
    point = next(line for line in lines if "\x02" + "16-18" in line)

    # check the arithmetic on the good case: 4 of 8 lines
    code, output = run(CASE, [SOURCE], 50)
    report("good case passes at 50%", code == 0 and "PASS: 50.0% of 8 RTL lines" in output, output)
    code, output = run(CASE, [SOURCE], 90)
    report("good case fails at 90%", code == 1 and "FAIL: 50.0% of 8 RTL lines" in output, output)

    # damage the good case one way at a time
    bad_cases = {
        "empty file": ("", "first line is not"),
        "wrong header": (good.replace("Coverage-3", "Coverage-2", 1), "first line is not"),
        "truncated point": (good + point[: len(point) // 2] + "\n", "does not parse"),
        "count missing": (good + point.rsplit(" ", 1)[0] + "\n", "does not parse"),
        "toggle point": (good + point.replace("v_line/", "v_toggle/"), "only line coverage"),
        "bad line list": (good + point.replace("\x02" + "16-18", "\x02" + "18-16"), "runs backwards"),
        "stale source": (good + point.replace(SOURCE, "rtl/common/ct_gone.sv"), "does not exist"),
        "no RTL lines": (lines[0] + lines[-1], "holds no line of the RTL"),
    }
    with tempfile.TemporaryDirectory() as folder:
        for name, (text, expected) in bad_cases.items():
            path = os.path.join(folder, name.replace(" ", "_") + ".dat")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
            code, output = run(path, [SOURCE], 50)
            report(name, code == 1 and f"FAIL: " in output and expected in output, output)

        code, output = run(os.path.join(folder, "absent.dat"), [SOURCE], 50)
        report("missing data file", code == 1 and "no such coverage file" in output, output)

    code, output = run(CASE, ["rtl/common/ct_gone.sv"], 50)
    report("missing RTL source", code == 1 and "does not exist" in output, output)
    code, output = run(CASE, ["tb/top/tb_top.sv"], 50)
    report("no RTL source given", code == 1 and "no RTL sources" in output, output)

    print(f"line coverage tests: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
