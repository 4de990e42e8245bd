import pathlib
import re
import sys

release = pathlib.Path(sys.argv[1])
instance = re.compile(r'^\s*(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(', re.M | re.S)

missing = 0
for path in sys.argv[2:]:
    text = re.sub(r'//.*', '', pathlib.Path(path).read_text())
    for match in instance.finditer(text):
        shape, name = match.groups()
        line = text.count('\n', 0, match.start()) + 1
        if not (release / f'{shape}.lef').exists() or not (release / f'{shape}.lib').exists():
            print(f'memory check: {path}:{line}: {name} is a {shape}, which the release in {release} does not hold')
            missing += 1
sys.exit(1 if missing else 0)
