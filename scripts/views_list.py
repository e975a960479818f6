import hashlib
import pathlib
import subprocess
import sys

folder = pathlib.Path(sys.argv[1])
sources = dict(argument.split("=", 1) for argument in sys.argv[2:])
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
expected = {
    "lef", "v", "gds", "func.sdc", "shift.sdc",
    "slow.lib", "typical.lib", "fast.lib", "slow.spef", "typical.spef", "fast.spef",
}

print(f"hand-off views of commit {commit}")
for level, database in sources.items():
    database = pathlib.Path(database)
    if not database.is_file():
        sys.exit(f"views: {database} is missing")
    print(f"\n{level}: from {database} ({hashlib.sha256(database.read_bytes()).hexdigest()[:16]})")
    found = set()
    for path in sorted((folder / level).iterdir()):
        kind = path.name.removeprefix(level).lstrip("._")
        found.add(kind)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        print(f"  {path.name:28} {path.stat().st_size:>12} bytes  {digest}")
    missing = expected - found
    if missing:
        sys.exit(f"views: {level} lacks {' '.join(sorted(missing))}")
