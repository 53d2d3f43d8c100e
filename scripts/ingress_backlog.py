#!/usr/bin/env python3
# Ingress backlog of one port

import math
import random

CORE_MHZ = 1062.5
RX_MHZ = 500.0
SLOTS = 256
CELL_SLOTS = 240
CELL_BYTES = 14
WORD_BYTES = 32
RESIDUE_WORDS = 3


def blocks(count):
    size = CELL_SLOTS // count
    return [set(range(k * size, (k + 1) * size)) for k in range(count)]


def backlog(slot_sets, run_words, periods=40, seed=1):
    random.seed(seed)
    channels = len(slot_sets)
    owner = {}
    for chan, slots in enumerate(slot_sets):
        for slot in slots:
            owner[slot] = chan

    # Offer each channel at its full rate of 14 x (S - 1) bytes a period
    rate = [CELL_BYTES * (len(slots) - 1) / WORD_BYTES / SLOTS for slots in slot_sets]
    credit = [random.random() * run_words for _ in range(channels)]
    residue_bytes = [0.0] * channels
    residue_words = [0] * channels
    store = [0] * channels
    fifo = []
    worst = 0
    rx_phase = 0.0
    run_chan = 0
    run_left = 0

    for cycle in range(periods * SLOTS):
        # Offer words on rx_clk, the channel furthest behind its rate first
        rx_phase += RX_MHZ / CORE_MHZ
        while rx_phase >= 1.0:
            rx_phase -= 1.0
            for chan in range(channels):
                credit[chan] += rate[chan] * CORE_MHZ / RX_MHZ
            if run_left == 0:
                chan = max(range(channels), key=lambda k: credit[k])
                if credit[chan] >= run_words:
                    credit[chan] -= run_words
                    run_chan = chan
                    run_left = run_words
            if run_left > 0:
                fifo.append(run_chan)
                run_left -= 1

        # Move one word from the FIFO into the store
        if fifo:
            store[fifo.pop(0)] += 1

        # Hand one waiting word to a residue with room
        for chan in range(channels):
            if store[chan] and residue_words[chan] < RESIDUE_WORDS:
                store[chan] -= 1
                residue_words[chan] += 1
                residue_bytes[chan] += WORD_BYTES
                break

        # Fill the slot's cell from its channel's residue
        slot = cycle % SLOTS
        if slot in owner:
            chan = owner[slot]
            residue_bytes[chan] -= min(CELL_BYTES, residue_bytes[chan])
            residue_words[chan] = math.ceil(residue_bytes[chan] / WORD_BYTES - 1e-9)

        worst = max(worst, sum(store) + len(fifo))
    return worst


def main():
    counts = [1, 2, 3, 4, 5, 6, 8, 12, 16]
    print("words waiting in store and FIFO, channels on equal blocks of slots")
    print("run " + " ".join(f"{count:4d}" for count in counts))
    for run_words in [1, 2, 4, 8]:
        worst = [backlog(blocks(count), run_words) for count in counts]
        print(f"{run_words:3d} " + " ".join(f"{words:4d}" for words in worst))


if __name__ == "__main__":
    main()
