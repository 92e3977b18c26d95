import math

from .channel import normal_equations, TAPS
from .reference import saturate


def float_solve_stand_in(stream, load):
    # floating-point stand-in for model/solver.py, with the loading added in lag units
    gram, rhs = normal_equations(stream)
    size = len(rhs)
    for i in range(size):
        gram[i][i] += load
    scale = max(abs(gram[i][i]) for i in range(size)) or 1.0

    lower = [[0j] * size for _ in range(size)]
    for j in range(size):
        pivot = gram[j][j].real - sum(abs(lower[j][m]) ** 2 for m in range(j))
        if pivot <= 1e-9 * scale:
            return [(0, 0)] * size, True
        lower[j][j] = math.sqrt(pivot)
        for i in range(j + 1, size):
            value = gram[i][j] - sum(lower[i][m] * lower[j][m].conjugate() for m in range(j))
            lower[i][j] = value / lower[j][j]

    forward = [0j] * size
    for i in range(size):
        forward[i] = (rhs[i] - sum(lower[i][m] * forward[m] for m in range(i))) / lower[i][i]
    solution = [0j] * size
    for i in reversed(range(size)):
        value = forward[i] - sum(lower[m][i].conjugate() * solution[m] for m in range(i + 1, size))
        solution[i] = value / lower[i][i].real

    coefs = []
    for i, u in enumerate(solution):
        unit = 256 if i < TAPS else 65536
        coefs.append((saturate(round(u.real * unit), 24), saturate(round(u.imag * unit), 24)))
    return coefs, False
