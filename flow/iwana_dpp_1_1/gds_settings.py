# Chip GDS settings of revision 1.1

import importlib.util
import os

# Load the chip's own settings
base = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "iwana_dpp", "gds_settings.py")
spec = importlib.util.spec_from_file_location("iwana_dpp_gds_settings", base)
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
settings = module.settings
