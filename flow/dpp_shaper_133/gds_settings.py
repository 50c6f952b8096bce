# Shaper GDS settings at 133.3 MHz

import importlib.util
import os

# Load the shaper's own settings
base = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "dpp_shaper", "gds_settings.py")
spec = importlib.util.spec_from_file_location("dpp_shaper_gds_settings", base)
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
settings = module.settings
