#!/usr/bin/env python3
"""Adds a Comment text chunk to a PNG file, right after its header chunk."""
import struct
import sys
import zlib


def main():
    path, text = sys.argv[1], sys.argv[2]
    data = open(path, "rb").read()
    signature = b"\x89PNG\r\n\x1a\n"
    if not data.startswith(signature):
        sys.exit(f"{path} is no PNG file")
    header_end = len(signature) + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\x00" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
