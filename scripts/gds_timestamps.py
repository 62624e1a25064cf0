import os
import struct
import sys
import tempfile

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
STAMP_BYTES = 24


def fail(message):
    print(f"GDS TIMESTAMPS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Zeroes the dates of BGNLIB and every BGNSTR record and touches no other byte. Returns the new stream and
# the number of structures.
def clear_stamps(path, data):
    stream = bytearray(data)
    position = 0
    structures = 0
    ends = 0
    library = False
    first = True
    while position < len(stream):
        if position + 4 > len(stream):
            fail(f"{path}: record header cut off at byte {position}")
        length, kind, _ = struct.unpack_from(">HBB", stream, position)
        if length < 4 or length % 2 or position + length > len(stream):
            fail(f"{path}: record of length {length} at byte {position}")
        if first and kind != HEADER:
            fail(f"{path}: does not begin with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                fail(f"{path}: date record of length {length} at byte {position}")
            stream[position + 4:position + length] = bytes(STAMP_BYTES)
            library = library or kind == BGNLIB
            structures += kind == BGNSTR
        ends += kind == ENDSTR
        position += length
        if kind == ENDLIB:
            break
    else:
        fail(f"{path}: no ENDLIB record")

    # Writers pad the stream to whole blocks with zero bytes.
    if any(stream[position:]):
        fail(f"{path}: data after ENDLIB")
    if not library:
        fail(f"{path}: no BGNLIB record")
    if structures != ends:
        fail(f"{path}: {structures} structures begun, {ends} ended")
    return bytes(stream), structures


def main():
    paths = sys.argv[1:]
    if not paths:
        fail("no GDS file given")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for path in paths:
        with open(path, "rb") as source:
            data = source.read()
        stream, structures = clear_stamps(path, data)
        if stream == data:
            print(f"{path}: library and {structures} structures already without dates")
            continue

        # The file keeps its own date. The top's final stage depends on the partition's GDS by date, so a new
        # date would run the top's merge again.
        status = os.stat(path)
        handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(path)), suffix=".gds")
        with os.fdopen(handle, "wb") as target:
            target.write(stream)
        os.chmod(temporary, status.st_mode & 0o7777)
        os.utime(temporary, ns=(status.st_atime_ns, status.st_mtime_ns))
        os.replace(temporary, path)
        print(f"{path}: dates of the library and {structures} structures cleared")
    print("GDS TIMESTAMPS PASS")


main()
