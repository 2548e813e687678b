import sys
from pathlib import Path


class Report:
    """Figures of one check, printed one a line and kept under build/checks."""

    def __init__(self, path, source):
        self.path = Path(path)
        self.lines = [f"source {source}"]
        self.failed = False

    def figure(self, name, value, limit, passed, unit=""):
        verdict = "PASS" if passed else "FAIL"
        self.failed |= not passed
        line = f"{verdict} {name} {value}{unit} (limit {limit}{unit})"
        self.lines.append(line)
        print(line)

    def fail(self, name, reason):
        self.failed = True
        line = f"FAIL {name}: {reason}"
        self.lines.append(line)
        print(line)

    def note(self, text):
        self.lines.append(f"note {text}")
        print(f"note {text}")

    def detail(self, text):
        self.lines.append(f"  {text}")

    def need(self, *paths):
        missing = [str(path) for path in paths if path is None or not Path(path).is_file()]
        if missing:
            self.fail("input", f"missing {', '.join(missing)}")
            sys.exit(self.finish())

    def finish(self):
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        return 1 if self.failed else 0
