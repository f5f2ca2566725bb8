from .exciter import Block, CarrierConfig, Exciter, Resource
from .ratematch import BlockGeometry, select_bits
from .scrambler import GoldSequence
from .turbo_sizes import TURBO_SIZES, filler_range
