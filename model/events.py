# Strip events and noise

from dataclasses import dataclass

import numpy as np

CROSSING_PS = 25000.0
N_BOARDS = 4
CHANNELS_PER_BOARD = 32
N_CHANNELS = N_BOARDS * CHANNELS_PER_BOARD

HIT_DTYPE = np.dtype([
    ("board", np.int16),
    ("channel", np.int16),
    ("crossing", np.int64),
    ("time_ps", np.float64),
    ("calflag", np.int8),
    ("cluster_id", np.int64),
    ("true_crossing", np.int64),
])

CLUSTER_DTYPE = np.dtype([
    ("id", np.int64),
    ("crossing", np.int64),
    ("t0_ps", np.float64),
    ("first_strip", np.int16),
    ("size", np.int16),
    ("position_m", np.float64),
])


@dataclass(frozen=True)
class EventParams:
    # Rated rate per channel, physics plus noise
    rate_hz: float = 500e3

    # Share of noise hits in the rate (assumed)
    noise_fraction: float = 0.2

    # Probability of cluster sizes 1 to 4 strips (assumed, mean 1.8 strips)
    size_probability: tuple = (0.45, 0.35, 0.15, 0.05)

    # Cluster time t0 after the crossing start (assumed Gaussian)
    t0_mean_ps: float = CROSSING_PS / 2
    t0_sigma_ps: float = 2000.0

    # Total spread of strip times around t0, "uniform" or "gaussian". A
    # Gaussian spread has sigma of a sixth of the total and is redrawn outside it.
    strip_spread_ps: float = CROSSING_PS / 3
    spread_shape: str = "uniform"

    # Variant B strips and independent jitter of each end (assumed). The end
    # difference is at most 7.5 ns plus jitter.
    strip_length_m: float = 1.5
    velocity_m_per_ns: float = 0.2
    end_jitter_ps: float = 200.0


def strip_channel(strip, variant="A", end=0):
    """Board and channel that read a strip end (end 0 is A, 1 is B)."""
    strip = np.asarray(strip, np.int64)
    if variant == "A":
        return strip // CHANNELS_PER_BOARD, strip % CHANNELS_PER_BOARD
    end = np.asarray(end, np.int64)
    return 2 * (strip // CHANNELS_PER_BOARD) + end, strip % CHANNELS_PER_BOARD


def channel_strip(board, channel, variant="A"):
    """Strip and end (0 for A, 1 for B) read by a board channel."""
    board = np.asarray(board, np.int64)
    channel = np.asarray(channel, np.int64)
    if variant == "A":
        return CHANNELS_PER_BOARD * board + channel, np.zeros_like(board)
    return CHANNELS_PER_BOARD * (board // 2) + channel, board % 2


def normalise(crossing, time_ps):
    """Move time_ps into [0, 25000) and carry whole crossings into crossing."""
    crossing = np.asarray(crossing, np.int64)
    time_ps = np.asarray(time_ps, np.float64)
    carry = np.floor(time_ps / CROSSING_PS).astype(np.int64)
    time_ps = time_ps - carry * CROSSING_PS

    # Fix the quotient where the division rounded across a boundary
    low = time_ps < 0.0
    high = time_ps >= CROSSING_PS
    carry = carry - low + high
    time_ps = time_ps + low * CROSSING_PS - high * CROSSING_PS
    return crossing + carry, time_ps


def _strip_spread(rng, count, params):
    half = params.strip_spread_ps / 2
    if params.spread_shape == "uniform":
        return rng.uniform(-half, half, count)
    if params.spread_shape != "gaussian":
        raise ValueError(f"unknown spread shape {params.spread_shape}")
    values = rng.normal(0.0, params.strip_spread_ps / 6, count)
    outside = np.abs(values) > half
    while outside.any():
        values[outside] = rng.normal(0.0, params.strip_spread_ps / 6, outside.sum())
        outside = np.abs(values) > half
    return values


def generate_events(seed, n_crossings, variant="A", mode="normal", first_crossing=0,
                    first_id=0, params=None):
    """Hits and cluster truth of n_crossings crossings from first_crossing.

    mode "boundary" draws t0 uniform over the crossing. In variant B, t0 is the
    mean of the two end times, so end A sees t0 + (x - L/2) / v and end B sees
    t0 + (L/2 - x) / v. Noise hits have cluster_id -1 and their own crossing
    as true_crossing. Hits are sorted by crossing and time.
    """
    params = params or EventParams()
    rng = seed if isinstance(seed, np.random.Generator) else np.random.default_rng(seed)
    if variant not in ("A", "B"):
        raise ValueError(f"unknown variant {variant}")
    if mode not in ("normal", "boundary"):
        raise ValueError(f"unknown mode {mode}")
    ends = 1 if variant == "A" else 2
    n_strips = N_CHANNELS // ends
    hits_per_crossing = N_CHANNELS * params.rate_hz * CROSSING_PS * 1e-12
    sizes_allowed = np.arange(1, len(params.size_probability) + 1)
    probability = np.asarray(params.size_probability, np.float64)
    probability = probability / probability.sum()
    mean_size = float(np.sum(sizes_allowed * probability))

    # Draw clusters per crossing
    cluster_rate = hits_per_crossing * (1.0 - params.noise_fraction) / (mean_size * ends)
    counts = rng.poisson(cluster_rate, n_crossings)
    n_clusters = int(counts.sum())
    crossing = first_crossing + np.repeat(np.arange(n_crossings, dtype=np.int64), counts)
    size = rng.choice(sizes_allowed, n_clusters, p=probability)
    first_strip = rng.integers(0, n_strips - size + 1)
    if mode == "normal":
        t0 = rng.normal(params.t0_mean_ps, params.t0_sigma_ps, n_clusters)
    else:
        t0 = rng.uniform(0.0, CROSSING_PS, n_clusters)
    crossing, t0 = normalise(crossing, t0)
    if variant == "B":
        position = rng.uniform(0.0, params.strip_length_m, n_clusters)
    else:
        position = np.full(n_clusters, np.nan)

    clusters = np.zeros(n_clusters, CLUSTER_DTYPE)
    clusters["id"] = first_id + np.arange(n_clusters)
    clusters["crossing"] = crossing
    clusters["t0_ps"] = t0
    clusters["first_strip"] = first_strip
    clusters["size"] = size
    clusters["position_m"] = position

    # Expand clusters into strips
    owner = np.repeat(np.arange(n_clusters), size)
    offset = np.arange(owner.size) - np.repeat(np.cumsum(size) - size, size)
    strip = first_strip[owner] + offset
    strip_time = t0[owner] + _strip_spread(rng, owner.size, params)

    # Place the hits of every strip end
    parts = []
    for end in range(ends):
        time_ps = strip_time
        if variant == "B":
            half_length = params.strip_length_m / 2
            along = position[owner] - half_length if end == 0 else half_length - position[owner]
            time_ps = (strip_time + along / params.velocity_m_per_ns * 1000.0
                       + rng.normal(0.0, params.end_jitter_ps, owner.size))
        board, channel = strip_channel(strip, variant, end)
        part = np.zeros(owner.size, HIT_DTYPE)
        part["board"] = board
        part["channel"] = channel
        part["crossing"] = crossing[owner]
        part["time_ps"] = time_ps
        part["cluster_id"] = clusters["id"][owner]
        part["true_crossing"] = crossing[owner]
        parts.append(part)

    # Draw noise hits
    n_noise = rng.poisson(hits_per_crossing * params.noise_fraction * n_crossings)
    noise = np.zeros(n_noise, HIT_DTYPE)
    noise_channel = rng.integers(0, N_CHANNELS, n_noise)
    noise["board"] = noise_channel // CHANNELS_PER_BOARD
    noise["channel"] = noise_channel % CHANNELS_PER_BOARD
    noise["crossing"] = first_crossing + rng.integers(0, n_crossings, n_noise)
    noise["time_ps"] = rng.uniform(0.0, CROSSING_PS, n_noise)
    noise["cluster_id"] = -1
    noise["true_crossing"] = noise["crossing"]
    parts.append(noise)

    # Normalise and sort
    hits = np.concatenate(parts)
    hits["crossing"], hits["time_ps"] = normalise(hits["crossing"], hits["time_ps"])
    hits = hits[np.lexsort((hits["time_ps"], hits["crossing"]))]
    return hits, clusters
