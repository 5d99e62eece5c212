import argparse
import os
import shutil
import struct
import subprocess
import sys

parser = argparse.ArgumentParser(description="Run the release 1.1 hash check on copies of a build folder with one "
                                             "fault each.")
parser.add_argument("--build", required=True, help="the build folder that passes")
parser.add_argument("--hashes", required=True, help="the committed hash file")
parser.add_argument("--work", required=True, help="scratch folder for the copies and their logs")
args = parser.parse_args()

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06


def entries():
    with open(args.hashes) as stream:
        return [line.split()[2] for line in stream if line.strip() and not line.startswith("#")]


def copy_folder(name):
    # Untouched files are links to the real folder; the file at fault is a copy of its own.
    folder = os.path.join(args.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    for entry in entries():
        os.makedirs(os.path.dirname(os.path.join(folder, entry)), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(args.build, entry)), os.path.join(folder, entry))
    shutil.copy(args.hashes, os.path.join(folder, "hashes.sha256"))
    return folder


def own_copy(folder, name):
    path = os.path.join(folder, name)
    os.unlink(path)
    shutil.copy(os.path.join(args.build, name), path)
    return path


def gds_records(data, wanted):
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            return
        if kind == wanted:
            yield position, length
        position += length


# FAULTS
def byte_changed(folder):
    path = own_copy(folder, "port/final.v")
    with open(path, "r+b") as stream:
        stream.seek(os.path.getsize(path) // 2)
        value = stream.read(1)
        stream.seek(-1, os.SEEK_CUR)
        stream.write(bytes([value[0] ^ 0x01]))
    return True, ["FAIL port/final.v (bytes)"]


def gds_cell_renamed(folder):
    # The partition's own structure keeps its length, so only the name differs.
    path = own_copy(folder, "port/final.gds")
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        for position, length in gds_records(data, STRNAME):
            if data[position + 4:position + length].rstrip(b"\0") == b"arda_port":
                data[position + 4:position + 4 + len(b"arda_port")] = b"arda_parr"
                break
        else:
            raise SystemExit("no structure arda_port in the partition's GDS")
        stream.seek(0)
        stream.write(data)
    return True, ["FAIL port/final.gds (gds)"]


def gds_dates_changed(folder):
    # The dates alone are left out of the hash, so this copy must still pass.
    path = own_copy(folder, "port/final.gds")
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        for kind in (BGNLIB, BGNSTR):
            for position, length in gds_records(data, kind):
                data[position + 4:position + length] = struct.pack(">12H", 1999, 1, 2, 3, 4, 5, 1999, 1, 2, 3, 4, 5)
        stream.seek(0)
        stream.write(data)
    count = len(entries())
    return False, ["same port/final.gds (gds)", f"release 1.1 hashes: {count} of {count} files as released"]


def gds_truncated(folder):
    # Cut where the ENDLIB record begins, as a copy that stopped early would be.
    path = own_copy(folder, "port/final.gds")
    with open(path, "rb") as stream:
        data = stream.read()
    end = next(position for position, _ in gds_records(data, ENDLIB))
    os.truncate(path, end)
    return True, ["port/final.gds: no ENDLIB"]


def file_missing(folder):
    os.unlink(os.path.join(folder, "top/final.spef"))
    return True, ["top/final.spef: missing"]


def entry_missing(folder):
    path = os.path.join(folder, "hashes.sha256")
    with open(path) as stream:
        lines = [line for line in stream if not line.rstrip().endswith("  top/final.odb")]
    with open(path, "w") as stream:
        stream.writelines(lines)
    return True, ["FAIL top/final.odb: no entry"]


passed = failed = 0
for fault in (byte_changed, gds_cell_renamed, gds_dates_changed, gds_truncated, file_missing, entry_missing):
    folder = copy_folder(fault.__name__)
    should_fail, expected = fault(folder)
    run = subprocess.run(["make", "--no-print-directory", "release-1-1-check", f"BUILD={folder}",
                          f"RELEASE_HASHES={os.path.join(folder, 'hashes.sha256')}"], capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(args.work, fault.__name__ + ".log"), "w") as stream:
        stream.write(output)
    missing = [text for text in expected if text not in output]
    if (run.returncode != 0) == should_fail and not missing:
        passed += 1
        print(f"PASS {fault.__name__}: the check {'failed' if should_fail else 'passed'}, exit {run.returncode}")
    else:
        failed += 1
        print(f"FAIL {fault.__name__}: exit {run.returncode}, lines not seen: {missing}")
    for line in output.splitlines():
        if line.startswith("FAIL") or line.startswith("release 1.1 hashes"):
            print(f"    {line}")
    shutil.rmtree(folder)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
