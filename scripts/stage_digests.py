import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("builds", nargs=2)
parser.add_argument("--levels", nargs="+", default=["hist_channel", "wadi_hist"])
arguments = parser.parse_args()


# A SPEF's *DATE line gives the time it was written, so it is left out of the digest.
def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE "):
                    md5.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                md5.update(block)
    return md5.hexdigest()


# Every stage's database, and the netlists and parasitics that sign-off and the hand-off read
def stage_files(folder):
    if not os.path.isdir(folder):
        return set()
    return {name for name in os.listdir(folder)
            if name.endswith((".odb", ".v", ".spef")) and name[0].isdigit()}


differing = 0
rows = []
for level in arguments.levels:
    folders = [os.path.join(build, level) for build in arguments.builds]
    names = sorted(stage_files(folders[0]) | stage_files(folders[1]))
    if not names:
        print(f"STAGE DIGESTS FAIL: no stage file of {level} in either build")
        sys.exit(1)
    for name in names:
        digests = []
        for folder in folders:
            path = os.path.join(folder, name)
            digests.append(digest(path) if os.path.isfile(path) else "missing")
        same = digests[0] == digests[1] and digests[0] != "missing"
        differing += not same
        rows.append((level, name, digests[0], digests[1], "same" if same else "DIFFERS"))

print(f"# written by scripts/stage_digests.py: first {arguments.builds[0]}, second {arguments.builds[1]}")
print("level\tfile\tfirst\tsecond\tverdict")
for row in rows:
    print("\t".join(row))
if differing:
    print(f"STAGE DIGESTS DIFFER: {differing} of {len(rows)} files")
    sys.exit(1)
print(f"STAGE DIGESTS SAME: {len(rows)} files")
