# Verilator build of a testbench, skipped when nothing changed

import hashlib
import subprocess
import time
from pathlib import Path


def build_if_changed(command, sources, binary, work, say):
    # Build again only when a source or the command has changed
    digest = hashlib.sha256(" ".join(command).encode())
    for name in sources:
        digest.update(name.encode() + Path(name).read_bytes())
    stamp = work / "obj" / "sources.sha"
    start = time.time()
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say("testbench unchanged, not built again")
        return
    stamp.unlink(missing_ok=True)
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        print("\n".join((work / "build.log").read_text().splitlines()[-15:]))
        raise RuntimeError(f"Verilator build failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    say(f"testbench built in {time.time() - start:.0f} s")
