#!/usr/bin/env python3
"""Rewrite a stamp file only when its inputs' contents or settings change.

Usage: stamp.py STAMP FILE... [-- NAME=VALUE...]
"""
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
arguments = sys.argv[2:]
settings = []
if "--" in arguments:
    split = arguments.index("--")
    arguments, settings = arguments[:split], arguments[split + 1:]

digest = hashlib.sha256()
for name in arguments:
    digest.update(name.encode() + b"\0")
    digest.update(pathlib.Path(name).read_bytes())
for setting in settings:
    digest.update(setting.encode() + b"\0")
text = digest.hexdigest() + "\n"

if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
