from dataclasses import dataclass

import numpy as np

from .tx import SUBCARRIERS, SYMBOLS

FFT_SIZE = 1024
SAMPLE_RATE = 15.36e6
SYMBOL_SECONDS = 1e-3 / SYMBOLS
RECEIVED_SYMBOLS = 13                # the FFT sends nothing for the gap symbol
FULL_SCALE = 32768


@dataclass
class Channel:
    snr_db: float = 30.0
    taps: int = 4
    delay_spread: float = 8.0        # exponential power profile, in samples at 15.36 MHz
    max_delay: int = 40              # within the 72-sample cyclic prefix
    doppler_hz: float = 100.0
    k_factor_db: float = 15.0        # line of sight over scattered power, on the first tap
    symbol0_gain: tuple = (0.7, 1.3) # AGC still settling during symbol 0, per antenna
    level_dbfs: float = -15.0        # rms of the received resource elements against full scale
    seed: int = 1


def frequency_response(channel, random):
    """Per antenna and symbol, a Rician first tap and a few Rayleigh taps, all with Doppler."""
    subcarrier = np.arange(SUBCARRIERS) - SUBCARRIERS // 2
    times = np.arange(SYMBOLS) * SYMBOL_SECONDS
    k_factor = 10 ** (channel.k_factor_db / 10)
    response = np.zeros((2, SYMBOLS, SUBCARRIERS), dtype=complex)
    for antenna in range(2):
        delays = np.sort(random.integers(0, channel.max_delay + 1, channel.taps))
        delays[0] = 0
        powers = np.exp(-delays / channel.delay_spread)
        powers /= powers.sum()
        gains = np.sqrt(powers / 2) * (random.standard_normal(channel.taps)
                                       + 1j * random.standard_normal(channel.taps))
        dopplers = channel.doppler_hz * np.cos(random.uniform(0, 2 * np.pi, channel.taps))
        for tap in range(channel.taps):
            rotation = np.exp(2j * np.pi * dopplers[tap] * times)
            phase = np.exp(-2j * np.pi * subcarrier * delays[tap] / FFT_SIZE)
            response[antenna] += gains[tap] * np.outer(rotation, phase)
        response[antenna] *= np.sqrt(1 / (k_factor + 1))

        # line of sight
        angle = random.uniform(0, 2 * np.pi)
        doppler = channel.doppler_hz * np.cos(random.uniform(0, 2 * np.pi))
        line_of_sight = np.sqrt(k_factor / (k_factor + 1)) * np.exp(1j * angle) \
            * np.exp(2j * np.pi * doppler * times)
        response[antenna] += line_of_sight[:, np.newaxis]
    return response


def receive(grid, channel, occupied=None):
    """Received float samples, shape (2, 13, 600), before quantization."""
    random = np.random.default_rng(channel.seed)
    response = frequency_response(channel, random)
    noise_power = 10 ** (-channel.snr_db / 10)
    noise = np.sqrt(noise_power / 2) * (random.standard_normal(response.shape)
                                        + 1j * random.standard_normal(response.shape))
    received = response * grid[np.newaxis] + noise
    received = received[:, :RECEIVED_SYMBOLS]
    for antenna in range(2):
        received[antenna, 0] *= channel.symbol0_gain[antenna]
    return received, response


def quantize(received, channel):
    """Scale each antenna as its AGC would, then round and saturate to the FFT's 16-bit I and Q.

    The AGC settles on symbols 1 to 12, so symbol 0 keeps its own gain error.
    """
    real = np.zeros(received.shape, dtype=np.int64)
    imag = np.zeros(received.shape, dtype=np.int64)
    for antenna in range(received.shape[0]):
        settled = received[antenna, 1:]
        rms = np.sqrt(np.mean(np.abs(settled) ** 2))
        scale = FULL_SCALE * 10 ** (channel.level_dbfs / 20) / max(rms, 1e-12)
        values = received[antenna] * scale
        real[antenna] = np.clip(np.floor(values.real + 0.5), -32768, 32767)
        imag[antenna] = np.clip(np.floor(values.imag + 0.5), -32768, 32767)
    return real, imag


def fft_beats(real, imag):
    """One 64-bit beat a subcarrier: antenna 0 in bits 31..0, antenna 1 in 63..32."""
    beats = []
    for symbol in range(real.shape[1]):
        for subcarrier in range(SUBCARRIERS):
            beat = 0
            for antenna in range(2):
                field = (int(real[antenna, symbol, subcarrier]) & 0xFFFF) \
                    | ((int(imag[antenna, symbol, subcarrier]) & 0xFFFF) << 16)
                beat |= field << (32 * antenna)
            beats.append(beat)
    return beats
