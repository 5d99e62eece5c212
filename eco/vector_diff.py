#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

READ = 0x12
CONFIG_ADDRESS = 0x0004
INJECT_OFFSET = 0x008
CHANGED_BITS = {"CONFIG": 0x00FF0000, "PARITY_INJECT": 0x00000200}
REGISTERS = "registers.hex"


class Record:
    """One 128-bit vector record: operation, flags, address, data and value."""

    def __init__(self, text):
        self.op = int(text[0:2], 16)
        self.flags = int(text[2:4], 16)
        self.address = int(text[4:8], 16)
        self.data = int(text[8:16], 16)
        self.value = int(text[16:32], 16)

    def register(self):
        if self.op != READ:
            return None
        if self.address == CONFIG_ADDRESS:
            return "CONFIG"
        if 0x1000 <= self.address < 0x9000 and self.address & 0xFFF == INJECT_OFFSET:
            return "PARITY_INJECT"
        return None


def parse(line):
    text = line.strip()
    if len(text) != 32:
        return None
    try:
        return Record(text)
    except ValueError:
        return None


def compare_registers(name, locked, regenerated, report):
    """Return the failures of registers.hex and print each record that differs."""
    failures = []
    old = locked.splitlines()
    new = regenerated.splitlines()
    if len(old) != len(new):
        return ["%s has %d lines, the locked file %d" % (name, len(new), len(old))]
    changed = {"CONFIG": 0, "PARITY_INJECT": 0}
    for number, (before, after) in enumerate(zip(old, new), 1):
        if before == after:
            continue
        was = parse(before)
        now = parse(after)
        if was is None or now is None:
            failures.append("%s line %d differs outside a record: %r against %r" % (name, number, after, before))
            continue
        register = was.register()
        if register is None or (now.op, now.flags, now.address, now.value) != (was.op, was.flags, was.address, was.value):
            failures.append("%s line %d: record %s differs from the locked %s" % (name, number, after, before))
            continue
        stray = (now.data ^ was.data) & ~CHANGED_BITS[register]
        report("%s line %d: read of %s at %04x gives %08x, locked %08x" % (name, number, register, now.address,
                                                                         now.data, was.data))
        if stray:
            failures.append("%s line %d: %s differs in bits %08x outside the change" % (name, number, register, stray))
        changed[register] += 1
    for register, count in changed.items():
        if count == 0:
            failures.append("%s: no read-back record of %s differs, so the vectors do not carry the change" % (name, register))
    return failures


def compare(locked_dir, regenerated_dir, new_runs, report=print):
    """Failures of the regenerated vectors against the locked ones; an empty list passes.

    They may differ only in the read-back records of CONFIG and PARITY_INJECT in registers.hex, in the bits that
    the change gives those registers, and in the files of new runs. Every differing record is reported.
    """
    locked_dir = pathlib.Path(locked_dir)
    regenerated_dir = pathlib.Path(regenerated_dir)
    failures = []
    for folder in (locked_dir, regenerated_dir):
        if not folder.is_dir():
            return ["folder %s is missing" % folder]
    locked = {path.name: path for path in locked_dir.glob("*.hex")}
    regenerated = {path.name: path for path in regenerated_dir.glob("*.hex")}
    if REGISTERS not in locked:
        failures.append("the locked vectors hold no %s" % REGISTERS)
    for name in sorted(set(locked) - set(regenerated)):
        failures.append("%s is missing from the regenerated vectors" % name)
    for name in sorted(set(regenerated) - set(locked)):
        if name in new_runs:
            lines = regenerated[name].read_text().splitlines()
            records = [line for line in lines if not line.startswith("//")]
            bad = [line for line in records if parse(line) is None]
            report("%s: new run's file, %d records" % (name, len(records)))
            if bad:
                failures.append("%s holds a line that is no record: %r" % (name, bad[0]))
        else:
            failures.append("%s is new and names no new run" % name)
    for name in sorted(set(new_runs) - set(regenerated)):
        failures.append("the new run's file %s is missing" % name)
    for name in sorted(set(locked) & set(regenerated)):
        before = locked[name].read_text()
        after = regenerated[name].read_text()
        if name == REGISTERS:
            failures += compare_registers(name, before, after, report)
        elif before != after:
            old = before.splitlines()
            new = after.splitlines()
            lines = [n for n in range(max(len(old), len(new)))
                     if n >= len(old) or n >= len(new) or old[n] != new[n]]
            for n in lines[:5]:
                report("%s line %d: %s, locked %s" % (name, n + 1, new[n] if n < len(new) else "(none)",
                                                      old[n] if n < len(old) else "(none)"))
            failures.append("%s differs from the locked file in %d lines" % (name, len(lines)))
    return failures


# FAULTY COPIES
def replace_line(path, find, change):
    lines = path.read_text().splitlines(keepends=True)
    for n, line in enumerate(lines):
        if find(line):
            lines[n] = change(line)
            path.write_text("".join(lines))
            return
    raise SystemExit("fault set-up: no line to change in %s" % path)


def record_of(op, address):
    return lambda line: parse(line) is not None and parse(line).op == op and parse(line).address == address


def with_data(mask):
    def change(line):
        record = parse(line)
        return line[:8] + "%08x" % (record.data ^ mask) + line[16:]
    return change


def faults(locked_dir, regenerated_dir, work):
    """Each faulty copy of the regenerated vectors must fail; the copy as made must pass."""
    work = pathlib.Path(work)
    shutil.rmtree(work, ignore_errors=True)
    cases = [
        ("one record of delay.hex changed",
         lambda d: replace_line(d / "delay.hex", lambda line: parse(line) is not None and parse(line).op == 0x13,
                                with_data(1))),
        ("a SCRATCH read of registers.hex changed",
         lambda d: replace_line(d / REGISTERS, record_of(READ, 0x0020), with_data(0x100))),
        ("a PARITY_INJECT read changed outside bit 9",
         lambda d: replace_line(d / REGISTERS, record_of(READ, 0x1008), with_data(0x20))),
        ("a CONFIG read changed outside the revision",
         lambda d: replace_line(d / REGISTERS, record_of(READ, CONFIG_ADDRESS), with_data(0x1))),
        ("the mask of a PARITY_INJECT read changed",
         lambda d: replace_line(d / REGISTERS, record_of(READ, 0x2008), lambda line: line[:16] + "%016x" % 0x1FF + "\n")),
        ("a comment of registers.hex changed",
         lambda d: replace_line(d / REGISTERS, lambda line: line.startswith("// port 3"), lambda line: "// port three\n")),
        ("registers.hex as locked",
         lambda d: shutil.copy(pathlib.Path(locked_dir) / REGISTERS, d / REGISTERS)),
        ("a line of registers.hex dropped",
         lambda d: (d / REGISTERS).write_text("".join((d / REGISTERS).read_text().splitlines(keepends=True)[:-1]))),
        ("align.hex missing", lambda d: (d / "align.hex").unlink()),
        ("a file that names no new run", lambda d: shutil.copy(d / "delay.hex", d / "extra.hex")),
    ]
    status = 0
    if compare(locked_dir, regenerated_dir, [], report=lambda text: None):
        print("FAULT TEST FAIL: the regenerated vectors themselves do not pass")
        status = 1
    for number, (what, make) in enumerate(cases, 1):
        copy = work / ("fault_%02d" % number)
        shutil.copytree(regenerated_dir, copy)
        make(copy)
        found = compare(locked_dir, copy, [], report=lambda text: None)
        if found:
            print("fault %d, %s: fails as it must (%s)" % (number, what, found[0]))
        else:
            print("FAULT TEST FAIL: fault %d, %s, passed" % (number, what))
            status = 1
    print("FAULT TEST PASS" if status == 0 else "FAULT TEST FAIL")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("locked", help="folder of the locked vectors")
    parser.add_argument("regenerated", help="folder of the vectors that the patched generator wrote")
    parser.add_argument("--new-run", action="append", default=[], help="file of a new run, allowed only here")
    parser.add_argument("--faults", metavar="FOLDER", help="write faulty copies into FOLDER and see each fail")
    args = parser.parse_args()
    if args.faults:
        sys.exit(faults(args.locked, args.regenerated, args.faults))
    failures = compare(args.locked, args.regenerated, args.new_run)
    for failure in failures:
        print("VECTOR DIFF FAIL", failure)
    if failures:
        sys.exit(1)
    print("VECTOR DIFF PASS: the regenerated vectors differ from the locked ones only in the read-back records above")


if __name__ == "__main__":
    main()
