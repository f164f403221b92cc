from dataclasses import dataclass, field

import numpy as np

from unwrap_model import SIZE, edge_weights, edge_sum
from arith import wrap16

_index = np.arange(SIZE)
_basis = np.cos(np.pi * np.outer(_index, 2 * _index + 1) / (2 * SIZE))  # [k, n]
_cosines = np.cos(np.pi * _index / SIZE)
_eigenvalues = 4 - 2 * _cosines[:, None] - 2 * _cosines[None, :]


def dct2_2d(values):
    return _basis @ values @ _basis.T


def dct3_2d(coefficients):
    halved = coefficients.copy()
    halved[0, :] /= 2
    halved[:, 0] /= 2
    return _basis.T @ halved @ _basis


def poisson(residual):
    """Unweighted Neumann Poisson solve with zero mean, the preconditioner."""
    coefficients = dct2_2d(residual)
    scaled = np.zeros_like(coefficients)
    scaled[1:, :] = coefficients[1:, :] / _eigenvalues[1:, :]
    scaled[0, 1:] = coefficients[0, 1:] / _eigenvalues[0, 1:]
    return dct3_2d(scaled) / (SIZE * SIZE / 4)


class Problem:
    """Weighted least squares on one region.

    The edge weights and wrapped differences are the model's own, taken to
    float, so a difference from the model comes from its fixed-point formats.
    """

    def __init__(self, phase, weight):
        phase = np.asarray(phase, dtype=np.int64).reshape(SIZE, SIZE)
        weight = np.asarray(weight, dtype=np.int64).reshape(SIZE, SIZE)
        horizontal, vertical = edge_weights(weight)
        self.horizontal = horizontal / 65536.0
        self.vertical = vertical / 65536.0
        difference_h = wrap16(phase[:, 1:] - phase[:, :-1]) / 65536.0
        difference_v = wrap16(phase[1:, :] - phase[:-1, :]) / 65536.0
        self.b = edge_sum(self.horizontal * difference_h, self.vertical * difference_v)

    def apply(self, vector):
        """Q v."""
        difference_h = vector[:, 1:] - vector[:, :-1]
        difference_v = vector[1:, :] - vector[:-1, :]
        return edge_sum(self.horizontal * difference_h, self.vertical * difference_v)

    def matrix(self):
        """Dense Q, pixels in raster order."""
        count = SIZE * SIZE
        index = np.arange(count).reshape(SIZE, SIZE)
        q = np.zeros((count, count))
        for first, second, weight in (
            (index[:, :-1], index[:, 1:], self.horizontal),
            (index[:-1, :], index[1:, :], self.vertical),
        ):
            first, second, weight = first.ravel(), second.ravel(), weight.ravel()
            np.add.at(q, (first, first), weight)
            np.add.at(q, (second, second), weight)
            np.add.at(q, (first, second), -weight)
            np.add.at(q, (second, first), -weight)
        return q

    def component(self):
        """Mask of the largest set of pixels joined by edges of nonzero weight."""
        count = SIZE * SIZE
        parent = np.arange(count)

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        index = np.arange(count).reshape(SIZE, SIZE)
        for first, second, weight in (
            (index[:, :-1], index[:, 1:], self.horizontal),
            (index[:-1, :], index[1:, :], self.vertical),
        ):
            for a, n in zip(first[weight > 0], second[weight > 0]):
                parent[root(a)] = root(n)
        roots = np.array([root(node) for node in range(count)])
        largest = np.bincount(roots).argmax()
        return (roots == largest).reshape(SIZE, SIZE)


@dataclass
class FloatSolution:
    x: np.ndarray
    iterations: int = 0
    history: list = field(default_factory=list)  # r.r after every residual update


def pcg(problem, limit, threshold=0.0):
    """Float PCG with the same preconditioner and stop rules as the model.

    threshold is r.r in turns squared. Stops early on a zero divisor.
    """
    x = np.zeros((SIZE, SIZE))
    r = problem.b.copy()
    p = np.zeros_like(x)
    solution = FloatSolution(x=x, history=[float(np.sum(r * r))])
    rz_previous = 0.0
    for iteration in range(1, limit + 1):
        z = poisson(r)
        rz = float(np.sum(r * z))
        if iteration == 1:
            p = z
        else:
            if rz_previous == 0:
                break
            p = z + rz / rz_previous * p
        q = problem.apply(p)
        pq = float(np.sum(p * q))
        if pq == 0:
            break
        alpha = rz / pq
        x = x + alpha * p
        r = r - alpha * q
        rz_previous = rz
        solution.history.append(float(np.sum(r * r)))
        solution.iterations = iteration
        if solution.history[-1] <= threshold:
            break
    solution.x = x
    return solution


def direct(problem):
    """Least-squares solution on the largest connected set of pixels, zero mean there.

    Pixels outside that set are not determined by the problem and are set to 0.
    """
    mask = problem.component().ravel()
    chosen = np.flatnonzero(mask)
    q = problem.matrix()[np.ix_(chosen, chosen)]
    b = problem.b.ravel()[chosen]

    # ground the first pixel, since Q is singular on a connected set
    solved = np.zeros(len(chosen))
    solved[1:] = np.linalg.solve(q[1:, 1:], b[1:])
    solved -= solved.mean()

    x = np.zeros(SIZE * SIZE)
    x[chosen] = solved
    return x.reshape(SIZE, SIZE), mask.reshape(SIZE, SIZE)
