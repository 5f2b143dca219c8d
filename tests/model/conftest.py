# ==========================================================================
# conftest.py  Model path and the planted-fault option
# ==========================================================================

import pathlib
import sys

import pytest

# A copy of the model named in PYTHONPATH takes precedence over the checkout
try:
    import dmt
except ImportError:
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import plants


def pytest_addoption(parser):
    parser.addoption("--plant", default=None, choices=sorted(plants.PLANTS),
                     help="run the tests against the model with one planted fault")


def pytest_configure(config):
    name = config.getoption("--plant")
    config.plant_patch = None
    if name:
        config.plant_patch = pytest.MonkeyPatch()
        plants.PLANTS[name][1](config.plant_patch)


def pytest_unconfigure(config):
    if getattr(config, "plant_patch", None) is not None:
        config.plant_patch.undo()


def pytest_report_header(config):
    name = config.getoption("--plant")
    if name:
        return f"planted fault: {name} ({plants.PLANTS[name][0]})"
    return None
