"""The congestion table script bins a global router's report and refuses one it cannot read."""
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "congestion_table.py")

GOOD = (
    "violation type: Vertical congestion\n"
    "\tsrcs: net:a net:b\n"
    "\tcomment: capacity:10 usage:12 overflow:2\n"
    "\tbbox = (25.0000, 60.0000) - (25.5700, 60.5700) on Layer -\n"
    "violation type: Horizontal congestion\n"
    "\tsrcs: net:c\\[3\\]\n"
    "\tcomment: capacity:0 usage:1 overflow:1\n"
    "\tbbox = (5.0000, 10.0000) - (5.5700, 10.5700) on Layer -\n"
)


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".rpt", delete=False) as handle:
        handle.write(text)
    try:
        return subprocess.run([sys.executable, SCRIPT, handle.name], capture_output=True, text=True)
    finally:
        os.unlink(handle.name)


class CongestionTable(unittest.TestCase):
    def test_bins_overflow(self):
        result = run(GOOD)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("Vertical overflow 2, of which 0 in cells with no capacity", result.stdout)
        self.assertIn("Horizontal overflow 1, of which 1 in cells with no capacity", result.stdout)
        self.assertIn("c[]", result.stdout)

    def test_refuses_unparsed_line(self):
        result = run(GOOD + "something else\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed text", result.stderr)

    def test_refuses_empty_report(self):
        result = run("")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
