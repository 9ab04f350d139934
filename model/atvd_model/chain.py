# ----------------------------------------------------------------------------
# chain.py
# Whole-block model from ADC samples to outputs
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from .carrier import carrier_loop
from .frontend import FLAG_LINE_START, FLAG_WINDOW, FrontEnd
from .sound import sound_path
from .video import NYQ_TAPS_DEFAULT, if_agc, interp2, nyquist_filter, synctip_clamp

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ADDR_CONTROL   = 0x01
CONTROL_RESET  = 0x0F00
STANDARD_SHIFT = 4
STANDARD_MASK  = 0x7
LMS_BIT        = 8
CARRIER_BIT    = 9
AGC_BIT        = 10
SOUND_BIT      = 11
STANDARD_LAST  = 4


@dataclass
class Control:
    standard:       int = 0
    lms_enable:     int = 1
    carrier_enable: int = 1
    agc_enable:     int = 1
    sound_enable:   int = 1

    @classmethod
    def from_word(cls, word):
        standard = (word >> STANDARD_SHIFT) & STANDARD_MASK
        return cls(standard=standard if standard <= STANDARD_LAST else 0,
                   lms_enable=(word >> LMS_BIT) & 1,
                   carrier_enable=(word >> CARRIER_BIT) & 1,
                   agc_enable=(word >> AGC_BIT) & 1,
                   sound_enable=(word >> SOUND_BIT) & 1)


def control_from_writes(registers):
    """CONTROL as left by a list of (address, data) writes after reset."""
    word = CONTROL_RESET
    for address, data in registers:
        if not (0 <= address <= 0xFF and 0 <= data <= 0xFFFF):
            raise ValueError(f"register write {address:x} {data:x} out of range")
        if address == ADDR_CONTROL:
            word = data
    return Control.from_word(word)


@dataclass
class Result:
    cvbs:    np.ndarray
    audio:   np.ndarray
    agc:     np.ndarray
    control: Control
    streams: dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------
def run(adc_i, adc_q, adc_ovr, registers, taps=NYQ_TAPS_DEFAULT, in_phase_overload=None):
    """Accepted ADC samples and the register writes made before traffic in,
    CVBS FIFO words, audio frames and agc_gain values out."""
    control = control_from_writes(registers)
    standard = control.standard
    adc_i = np.asarray(adc_i, dtype=np.int64)
    adc_q = np.asarray(adc_q, dtype=np.int64)
    if len(adc_i) != len(adc_q) or len(adc_i) != len(adc_ovr):
        raise ValueError("ADC rails differ in length")
    if adc_i.min(initial=0) < -2048 or adc_i.max(initial=0) > 2047:
        raise ValueError("ADC I code outside 12 bits")
    if adc_q.min(initial=0) < -2048 or adc_q.max(initial=0) > 2047:
        raise ValueError("ADC Q code outside 12 bits")

    # Front end to the slot stream
    front = FrontEnd(standard, lms_enable=control.lms_enable).run(adc_i, adc_q)
    flags = front["flags"]
    window = flags[:, FLAG_WINDOW] if len(flags) else np.zeros(0, dtype=np.int64)
    line_start = flags[:, FLAG_LINE_START] if len(flags) else np.zeros(0, dtype=np.int64)

    # Carrier loop
    loop = carrier_loop(front["slot_i"], front["slot_q"], window, line_start, standard,
                        enable=control.carrier_enable, in_phase_overload=in_phase_overload)

    # Video path
    vid, vid_window, vid_line_start = nyquist_filter(
        loop["bb_i"], loop["bb_q"], loop["bb_window"], loop["bb_line_start"], standard, taps)
    _, agc_values = if_agc(vid, vid_window, standard, enable=control.agc_enable)
    clamp, sync = synctip_clamp(vid, vid_window, vid_line_start, standard)
    cvbs_data, cvbs_sync = interp2(clamp, sync)
    cvbs = (cvbs_sync.astype(np.int64) << 10) | cvbs_data.astype(np.int64)

    # Sound path, rate trim at zero
    if control.sound_enable:
        frames = sound_path(loop["bb_i"], loop["bb_q"], standard)
    else:
        frames = []
    audio = np.array([((int(ch2) & 0xFFFF) << 16) | (int(ch1) & 0xFFFF) for ch1, ch2 in frames],
                     dtype=np.int64)

    streams = {
        "slot_i": front["slot_i"],
        "slot_q": front["slot_q"],
        "flags": flags,
        "sync_lock": front["lock"],
        "lms_updates": front["updates"],
        "bb_i": loop["bb_i"],
        "bb_q": loop["bb_q"],
        "carrier_lock": loop["lock"],
        "carrier_integ": loop["integ"],
        "carrier_level": loop["level"],
        "vid": vid,
        "clamp": clamp,
        "frames": frames,
    }
    return Result(cvbs, audio, np.asarray(agc_values, dtype=np.int64), control, streams)
