import pathlib
import sys

# Append rather than insert, so that a PYTHONPATH pointing at another copy of the model wins.
sys.path.append(str(pathlib.Path(__file__).resolve().parents[2] / "model"))
sys.path.append(str(pathlib.Path(__file__).resolve().parent))
