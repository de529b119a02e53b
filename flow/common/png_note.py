#!/usr/bin/env python3
# ============================================================================
# png_note.py: source note in a PNG picture
# ============================================================================

import struct
import sys
import zlib

if len(sys.argv) != 3:
    sys.exit("usage: png_note.py PNG TEXT")
path, note = sys.argv[1:3]

with open(path, "rb") as file:
    data = file.read()
signature = b"\x89PNG\r\n\x1a\n"
if not data.startswith(signature):
    sys.exit(f"png_note: {path} is not a PNG file")

# ---- chunks, without an earlier note ---------------------------------------
chunks = []
offset = len(signature)
while offset < len(data):
    length, kind = struct.unpack(">I4s", data[offset:offset + 8])
    body = data[offset + 8:offset + 8 + length]
    offset += 12 + length
    if kind == b"tEXt" and body.startswith(b"Source\x00"):
        continue
    chunks.append((kind, body))
if not chunks or chunks[0][0] != b"IHDR" or chunks[-1][0] != b"IEND":
    sys.exit(f"png_note: {path} has no IHDR or IEND chunk")


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


# ---- note after the header -------------------------------------------------
note_chunk = (b"tEXt", b"Source\x00" + note.encode("latin-1"))
chunks.insert(1, note_chunk)
with open(path, "wb") as file:
    file.write(signature + b"".join(chunk(kind, body) for kind, body in chunks))
print(f"png_note: {path}: {note}")
