"""Double-precision reference: the same formulas as the hardware, in complex128."""

import math

import numpy as np


def char_function(u, kappa, theta, sigma, rho, v0, tau):
    """phi(u - i/2) of ln(S_T/F), principal-branch formulation."""
    up = u - 0.5j
    xi = kappa - sigma * rho * 1j * up
    d = np.sqrt(xi * xi + sigma * sigma * (up * up + 1j * up))
    e = np.exp(-d * tau)
    q = (xi + d) - (xi - d) * e
    c = kappa * theta / sigma ** 2 * ((xi - d) * tau - 2 * (np.log(q) - np.log(2 * d)))
    dd = -(u * u + 0.25) * (1 - e) / q
    return np.exp(c + dd * v0)


def price_grid(params, strikes, n_grid, u_max):
    du = u_max / n_grid
    u = (np.arange(n_grid) + 0.5) * du
    phi = char_function(u, params["kappa"], params["theta"], params["sigma"], params["rho"], params["v0"], params["tau"])
    f, d = params["F"], params["D"]
    prices = []
    for k in strikes:
        ks = math.log(f / k)
        integral = np.sum(du * np.real(np.exp(1j * u * ks) * phi) / (u * u + 0.25))
        prices.append(d * f - d * math.sqrt(f * k) / math.pi * integral)
    return prices


def price_exact(params, strikes, upper=400.0, points=40000):
    """Converged Lewis price with a fine grid and a far cutoff."""
    return price_grid(params, strikes, points, upper)
