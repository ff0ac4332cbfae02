# Motion-estimation model

from .activity import block_activity, frame_activity
from .errors import chain_errors, coarse_errors, no_source_records
from .frames import FrameControl, run_frames
from .geometry import FULL_SIZE, SHORT_SIZE, Geometry
from .pictures import build_pictures, halve, luma, pad_top
from .records import pack_activity, pack_closing, pack_vectors, unpack
from .scaler import COEFFS, scale
from .search import coarse_search, refine, scale_vector, search_frame, source_block
