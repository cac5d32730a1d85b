# ============================================================================
# gds.py : merge a routed level and its cell layouts into GDS
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
import def2stream


# KLayout stamps BGNLIB and every BGNSTR with the time of writing. The
# dates are written as zeros, so a rebuild from the same DEF gives the same
# bytes and the top's levels check still holds the lane's sign-off.
class Layout(pya.Layout):
    def write(self, path):
        options = pya.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        super().write(path, options)


class Kit:
    Layout = Layout

    def __getattr__(self, name):
        return getattr(pya, name)


errors = def2stream.merge_gds(
    Kit(),
    tech_file,
    layer_map,
    in_def,
    design_name,
    in_files,
    seal_file,
    out_file,
    os.environ.get("GDS_ALLOW_EMPTY", ""),
)
sys.exit(errors)
