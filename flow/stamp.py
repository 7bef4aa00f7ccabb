import hashlib
import os
import sys

stamp = sys.argv[1]
digest = hashlib.sha256()

for name in sys.argv[2:]:
    digest.update(name.encode() + b"\0")
    if os.path.isfile(name):
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    else:
        digest.update(b"missing")
    digest.update(b"\0")

# The stamp is rewritten only when the digest changes, so make reruns a stage on a change of
# content and not of date.
text = digest.hexdigest() + "\n"
old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()

if old != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
