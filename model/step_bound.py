#!/usr/bin/env python3
import numpy as np

import channel
import eqc_model as model

BLOCKS = 320
WINDOW_CODE = 2
CONVERGED = 0.02 * 2 * model.DECISION ** 2


def delayed_bound(delay):
    # largest a for which z^(d+1) - z^d + a has every root inside the unit circle
    low, high = 0.0, 2.0
    for _ in range(60):
        middle = 0.5 * (low + high)
        polynomial = np.zeros(delay + 2)
        polynomial[0] = 1.0
        polynomial[1] = -1.0
        polynomial[-1] += middle
        if np.max(np.abs(np.roots(polynomial))) < 1.0:
            low = middle
        else:
            high = middle
    return low


def loop_delay(constants):
    # corrected weights are first read by the adapted block after both halves are written
    first_reader = constants["UPDATE_BLOCK_LAG"] + 2
    return first_reader // 2 - 1


def spectra(source, blocks):
    real, imag, clipped = source.samples(-32, 32 * (blocks + 1))
    result = np.zeros((blocks, model.APERTURES, 64), dtype=complex)
    for block in range(blocks):
        old = slice(32 * block, 32 * block + 32)
        new = slice(32 * block + 32, 32 * block + 64)
        (even_real, even_imag), (odd_real, odd_imag) = model.forward(
            real[:, old], imag[:, old], real[:, new], imag[:, new])
        result[block][:, 2 * model.BITREV5] = even_real + 1j * even_imag
        result[block][:, 2 * model.BITREV5 + 1] = odd_real + 1j * odd_imag
    return result, clipped


def largest_eigenvalue(source, blocks=256):
    # mean of conj(X) G X over blocks, G the projection onto the symbol samples of the kept half
    bins = np.arange(64)
    transform = np.exp(-2j * np.pi * np.outer(bins, bins) / 64)
    mask = np.zeros(64)
    mask[32::2] = 1.0
    projection = transform @ np.diag(mask) @ transform.conj().T / 64
    coupling = np.kron(np.ones((model.APERTURES, model.APERTURES)), projection)
    data, _ = spectra(source, blocks)
    matrix = np.zeros((64 * model.APERTURES,) * 2, dtype=complex)
    for block in data:
        diagonal = block.reshape(-1)
        matrix += np.conj(diagonal)[:, None] * coupling * diagonal[None, :]
    matrix /= blocks * 2.0 ** 22
    return float(np.max(np.linalg.eigvalsh(matrix)))


def closed_loop(constants, code, amplitude, seed=7):
    source = channel.Channel(amplitude=amplitude, seed=seed)
    real, imag, clipped = source.samples(0, 32 * BLOCKS)
    valid = np.ones((model.APERTURES, 32 * BLOCKS), dtype=bool)
    events = [(model.block_edge(0), model.MU, code, "write"),
              (model.block_edge(15), model.STAT_WINDOW, WINDOW_CODE, "write")]
    study = dict(constants, MU_MIN=0)
    core, _, _ = model.run_epoch(study, (real, imag), valid, BLOCKS, events)
    windows = [w for w in core.windows if w["length"] == 1 << (4 + WINDOW_CODE)]
    powers = [w["power"] / w["length"] for w in windows]
    final = float(np.mean(powers[-4:]))
    settled = None
    for index in range(len(powers)):
        if all(p < CONVERGED for p in powers[index:]):
            settled = 16 + 4 * (index + 1)
            break
    return {
        "code": code,
        "amplitude": amplitude,
        "clipped": clipped,
        "final": final,
        "settled": settled,
        "saturations": core.weight_saturations,
    }


def largest_clean_amplitude():
    amplitude = channel.AMPLITUDE
    while channel.Channel(amplitude=amplitude + 1).samples(0, 32 * BLOCKS)[2] == 0:
        amplitude += 1
    return amplitude


def main():
    constants = model.package_constants()
    delay = loop_delay(constants)
    print("delayed-update bound on mu*lambda")
    for d in range(5):
        closed_form = 2 * np.sin(np.pi / (2 * (2 * d + 1)))
        mark = "  <- this design" if d == delay else ""
        print(f"  delay {d}: {delayed_bound(d):.3f} (2 sin(pi/(4d+2)) = {closed_form:.3f}){mark}")
    bound = delayed_bound(delay)

    nominal = channel.Channel()
    eigenvalue = largest_eigenvalue(nominal)
    top = largest_clean_amplitude()
    top_eigenvalue = eigenvalue * (top / channel.AMPLITUDE) ** 2
    print(f"largest eigenvalue at code 0: {eigenvalue:.3f} at amplitude {channel.AMPLITUDE}, "
          f"{top_eigenvalue:.3f} at amplitude {top} (largest without clipping)")

    runs = [(code, channel.AMPLITUDE) for code in range(7)]
    runs += [(0, amplitude) for amplitude in (48, 56, 60, 64, 68)]
    runs += [(1, top), (2, top)]
    print("code  amplitude  mu*lambda  settled after  final error power  weight saturations  result")
    for code, amplitude in runs:
        result = closed_loop(constants, code, amplitude)
        product = eigenvalue * (amplitude / channel.AMPLITUDE) ** 2 / 2 ** code
        if result["saturations"] or result["final"] >= CONVERGED:
            verdict = "unstable" if product > 0.5 * bound else "not settled"
        else:
            verdict = "converges"
        settled = f"{result['settled']} blocks" if result["settled"] else "-"
        print(f"{code:4d}  {amplitude:9d}  {product:9.3f}  {settled:>13s}  {result['final']:17.1f}"
              f"  {result['saturations']:18d}  {verdict}")

    choice = next(code for code in range(16) if top_eigenvalue / 2 ** code <= 0.5 * bound)
    print(f"MU_MIN = {choice}: mu*lambda {top_eigenvalue / 2 ** choice:.3f} at the largest clean input, "
          f"{eigenvalue / 2 ** choice:.3f} at nominal, bound {bound:.3f}")
    if choice != constants["MU_MIN"]:
        print(f"eqc_pkg holds MU_MIN = {constants['MU_MIN']}")


if __name__ == "__main__":
    main()
