import importlib
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

failed = 0
for path in sorted(HERE.glob("test_*.py")):
    module = importlib.import_module(path.stem)
    for name in sorted(dir(module)):
        if not name.startswith("test_"):
            continue
        try:
            getattr(module, name)()
        except Exception as error:
            failed += 1
            print(f"FAIL {path.stem}.{name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {path.stem}.{name}")

print(f"{failed} failed" if failed else "all model tests passed")
sys.exit(1 if failed else 0)
