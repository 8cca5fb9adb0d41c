#!/usr/bin/env python3
# reStructuredText check
import argparse
import io
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL_NAMES = {2: "WARNING", 3: "ERROR", 4: "SEVERE"}


def committed_files():
    result = subprocess.run(["git", "ls-files", "*.rst"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"check_docs: git ls-files failed: {result.stderr.strip()}")
        return []
    return [str(ROOT / name) for name in result.stdout.split()]


def build(path, text, core, standalone):
    messages = []

    # Record every system message as the reporter raises it
    class Reader(standalone.Reader):
        def new_document(self):
            document = super().new_document()
            document.reporter.attach_observer(messages.append)
            return document

    # code-block is docutils' own alias of code, so nothing from Sphinx is
    # registered here. A Sphinx role or directive fails as unknown.
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": io.StringIO(),
        "input_encoding": "utf-8",
        "output_encoding": "unicode",
        "embed_stylesheet": False,
        "_disable_config": True,
    }
    core.publish_string(text, source_path=path, reader=Reader(),
                        writer_name="html5", settings_overrides=settings)
    return [message for message in messages if message["level"] >= 2]


def main():
    parser = argparse.ArgumentParser(description="Build .rst files with docutils and report every warning and error.")
    parser.add_argument("files", nargs="*", help="files to check (default: git ls-files '*.rst')")
    args = parser.parse_args()

    try:
        from docutils import core
        from docutils.readers import standalone
    except ImportError:
        print("check_docs: docutils is missing (Debian package python3-docutils)")
        return 1

    files = args.files or committed_files()
    if not files:
        print("check_docs: no .rst file found")
        return 1
    print(f"check_docs: building {len(files)} files with docutils")

    count = 0
    for path in files:
        shown = Path(path).resolve()
        shown = shown.relative_to(ROOT) if shown.is_relative_to(ROOT) else path
        try:
            text = Path(path).read_text(encoding="utf-8")
        except (OSError, UnicodeDecodeError) as error:
            print(f"{shown}: (ERROR/3) cannot be read: {error}")
            count += 1
            continue
        for message in build(str(path), text, core, standalone):
            line = message.get("line") or "?"
            level = LEVEL_NAMES.get(message["level"], message["type"])
            summary = message.children[0].astext() if message.children else ""
            print(f"{shown}:{line}: ({level}/{message['level']}) {' '.join(summary.split())}")
            count += 1

    print(f"check_docs: {len(files)} files, {count} messages")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
