#!/usr/bin/env python3
"""Testbench expectations against the reference model"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "tb" / "reference"

MASK64 = (1 << 64) - 1
KEY_BYTES = 128 * 65536
INDEX_BYTES = 2048 * 127

KEY_MODES = ("random", "equal", "few", "extremes")
QUERY_MODES = ("random", "max", "min")

SALT_KEY = 1
SALT_PATTERN = 2
SALT_QUERY = 3
SALT_INDEX = 4
SALT_KEY_ERROR = 5
SALT_INDEX_ERROR = 6
SALT_BACKGROUND = 7

EXPECT = re.compile(r"^EXPECT case=(\S+) head=(\d+) shift=(\d+) status=(\d+) tokens=([0-9,]+)\s*$")


def mix64(x):
    x = (x + 0x9E3779B97F4A7C15) & MASK64
    z = x
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def level_start(level):
    return 2048 * ((1 << level) - 1)


def index_level(offset):
    for level in range(7):
        if offset < level_start(level + 1):
            return level
    return 7


class Case:
    """One head of a case file and the memory that the testbench's fabric serves for it."""

    def __init__(self, line, source):
        fields = line.split()
        if len(fields) != 10:
            raise ValueError(f"{source}: expected 10 fields, found {len(fields)}")
        self.name = fields[0]
        self.key_mode = KEY_MODES.index(fields[1])
        self.query_mode = QUERY_MODES.index(fields[2])
        self.shift = int(fields[3])
        self.seed = int(fields[4], 16)
        self.bad_index = int(fields[5])
        self.index_error = int(fields[6])
        self.key_error = int(fields[7])
        self.key_base = int(fields[8], 16)
        self.index_base = int(fields[9], 16)
        self.words = {}

    def hash(self, salt, n):
        key = (salt, n)
        word = self.words.get(key)
        if word is None:
            word = mix64(self.seed ^ (salt << 56) ^ n)
            self.words[key] = word
        return word

    def in_key_region(self, address):
        return self.key_base <= address < self.key_base + KEY_BYTES

    def in_index_region(self, address):
        return self.index_base <= address < self.index_base + INDEX_BYTES

    def index_entry(self, level, chunk):
        span_bits = 7 - level
        h = self.hash(SALT_INDEX, (level << 32) | chunk)
        entry = (chunk << span_bits) | (h & ((1 << span_bits) - 1))
        if (h >> 16) & 0xFFFF < self.bad_index:
            variant = (h >> 32) & 3
            if variant in (1, 2):
                entry ^= 1 << (span_bits + ((h >> 34) & 0x3FFF) % (9 + level))
            if variant != 1:
                entry = (entry & 0xFFFF) | ((((h >> 48) & 0xFFFF) | 1) << 16)
        return entry

    def key_byte(self, token, element):
        if self.key_mode == 1:
            word = self.hash(SALT_KEY, element // 8)
        elif self.key_mode == 2:
            pattern = self.hash(SALT_PATTERN, token) & 3
            word = self.hash(SALT_KEY, pattern * 16 + element // 8)
        else:
            if self.key_mode == 3:
                pattern = self.hash(SALT_PATTERN, token) & 3
                if pattern == 0:
                    return 0x7F
                if pattern == 1:
                    return 0x80
            word = self.hash(SALT_KEY, token * 16 + element // 8)
        return (word >> (8 * (element % 8))) & 0xFF

    def query(self):
        if self.query_mode == 1:
            return [127] * 128
        if self.query_mode == 2:
            return [-128] * 128
        values = []
        for element in range(128):
            value = (self.hash(SALT_QUERY, element // 8) >> (8 * (element % 8))) & 0xFF
            values.append(value - 256 if value >= 128 else value)
        return values

    def read_byte(self, address):
        if self.in_key_region(address):
            offset = address - self.key_base
            return self.key_byte(offset >> 7, offset & 127)
        if self.in_index_region(address):
            offset = address - self.index_base
            level = index_level(offset)
            entry = self.index_entry(level, (offset - level_start(level)) >> 2)
            return (entry >> (8 * (offset & 3))) & 0xFF
        return self.hash(SALT_BACKGROUND, address) & 0xFF

    def is_error(self, address):
        if self.in_key_region(address):
            return self.hash(SALT_KEY_ERROR, (address - self.key_base) >> 7) & 0xFFFF < self.key_error
        if self.in_index_region(address):
            return self.hash(SALT_INDEX_ERROR, (address - self.index_base) >> 3) & 0xFFFF < self.index_error
        return False


def load_cases():
    cases = {}
    files = sorted(CASES.glob("*.txt"))
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            case = Case(line, f"{path.name} line {number}")
            if case.name in cases:
                raise ValueError(f"case {case.name} appears twice")
            cases[case.name] = case
    return files, cases


def build_reference():
    print(f"building the testbench reference in {BUILD}", flush=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "tka_ref_tb", "-Mdir", str(BUILD), "-o", "tka_ref_tb",
               str(ROOT / "tb" / "tka_tb_pkg.sv"), str(ROOT / "tb" / "tka_ref_tb.sv")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError("the reference did not build")
    return BUILD / "tka_ref_tb"


def reference_lines(files):
    binary = build_reference()
    lines = []
    for path in files:
        print(f"testbench reference on {path.relative_to(ROOT)}", flush=True)
        result = subprocess.run([str(binary), f"+cases={path}"], cwd=ROOT, capture_output=True, text=True)
        output = result.stdout.splitlines()
        if result.returncode != 0 or not any(line.startswith("REFERENCE DONE") for line in output):
            print(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError(f"the reference failed on {path.name}")
        lines += output
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="*", type=Path,
                        help="testbench logs holding EXPECT lines (default: run the testbench reference on every case)")
    arguments = parser.parse_args()

    try:
        from model import tka_model
    except ImportError as error:
        print(f"CHECK FAIL: the reference model cannot be imported ({error})")
        return 1

    files, cases = load_cases()
    if arguments.logs:
        lines = []
        for path in arguments.logs:
            lines += path.read_text(errors="replace").splitlines()
    else:
        lines = reference_lines(files)

    failures = 0
    checked = set()
    results = {}
    for line in lines:
        match = EXPECT.match(line)
        if not match:
            continue
        name, head, shift, status, tokens = match.groups()
        start = time.time()
        case = cases.get(name)
        if case is None:
            print(f"FAIL {name}: no such case in {CASES.relative_to(ROOT)}")
            failures += 1
            continue
        expected_tokens = [int(token) for token in tokens.split(",")]
        result = results.get((name, shift))
        if result is None:
            result = tka_model.run_head(case.query(), int(shift), case.read_byte, case.is_error,
                                        case.key_base, case.index_base)
            results[(name, shift)] = result
        model_status = 4 * int(result.read_error) + 2 * int(result.index_error)
        problems = []
        if int(shift) != case.shift:
            problems.append(f"shift {shift}, the case gives {case.shift}")
        if list(result.tokens) != expected_tokens:
            first = next((n for n, (a, b) in enumerate(zip(result.tokens, expected_tokens)) if a != b),
                         min(len(result.tokens), len(expected_tokens)))
            problems.append(f"tokens differ from rank {first}")
        if model_status != int(status):
            problems.append(f"status {status}, the model gives {model_status}")
        verdict = "FAIL" if problems else "ok"
        print(f"{verdict} {name} head {head}: status {status}, {len(expected_tokens)} tokens"
              f"{': ' + '; '.join(problems) if problems else ''} ({time.time() - start:.1f} s)", flush=True)
        failures += bool(problems)
        checked.add(name)

    if not checked:
        print("CHECK FAIL: no EXPECT lines found")
        return 1
    missing = sorted(set(cases) - checked)
    if not arguments.logs and missing:
        print(f"CHECK FAIL: cases never compared: {', '.join(missing)}")
        return 1
    if failures:
        print(f"CHECK FAIL: {failures} of {len(checked)} cases differ")
        return 1
    print(f"CHECK PASS: {len(checked)} cases agree with the reference model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
