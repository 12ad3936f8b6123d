# -----------------------------------------------------------------------------
# sites.py
# Virtual unit sites and the wiring estimate
# -----------------------------------------------------------------------------

import math
import random
from collections import Counter, defaultdict
from dataclasses import dataclass

from .cost import WORD

# =============================================================================
# Device
# =============================================================================

# LFE5U-85F tile grid and the rows of its MULT18X18D and DP16KD sites, as the
# nextpnr-ecp5 chip database gives them.
DIE_WIDTH = 126
DIE_HEIGHT = 95
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)

# The SDRAM controller is held in columns 1 to 16, so unit sites start at 18.
SITE_LEFT = 18
SITE_COLUMN_WIDTH = 9
SITE_COLUMNS = 12
SITE_ROWS = 8

# The operand bus, the carried-flux delay memories and the write path meet in
# the stencil engine, whose window rows run through the middle of the die.
# They are one fixed site, the centre of the unit area on EBR row 46.
FEED = (SITE_LEFT + SITE_COLUMNS * SITE_COLUMN_WIDTH // 2, 46)

# A multiplier takes two 18-bit significands and returns 36 bits, and its
# MULT18X18D sits on a DSP row.
MULTIPLIER_BITS = 72


@dataclass(frozen=True)
class Site:
    column: int
    row: int
    x0: int
    y0: int
    x1: int
    y1: int

    @property
    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)


def site_grid(units):
    """Sites in columns of nine tiles, with rows added while there are fewer sites than units."""
    columns, rows = SITE_COLUMNS, SITE_ROWS
    while columns * rows < units:
        rows += 1
    bounds = [round(DIE_HEIGHT * row / rows) for row in range(rows + 1)]
    width = min(SITE_COLUMN_WIDTH, (DIE_WIDTH - SITE_LEFT) // columns)
    sites = []
    for row in range(rows):
        for column in range(columns):
            x0 = SITE_LEFT + column * width
            sites.append(Site(column, row, x0, bounds[row], x0 + width - 1, bounds[row + 1] - 1))
    return sites


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def dsp_distance(point):
    return min(abs(point[1] - row) for row in DSP_ROWS)


# =============================================================================
# Connections of a plan
# =============================================================================

def source_anchor(graph, plan, source, unit_of, carry_unit):
    """Unit whose site a source sits at, "feed" for the engine, or None for a constant.

    Every register and delay line of a unit result sits with the unit that
    writes it, so a value read late is charged from its producer.
    """
    if source.kind == "const":
        return None
    if source.kind == "bus":
        return "feed"
    register = plan.register_by_name()[source.name]
    if register.role == "tap":
        return register.value
    kind = graph.kind(register.value)
    if kind == "node":
        return unit_of[register.value]
    if kind == "carry":
        return carry_unit[register.value]
    return "feed"


def plan_connections(graph, plan):
    """(reader unit, anchor) for every distinct source of every port, and output count by unit."""
    unit_of = {slot.node: unit.name for unit in plan.units for slot in unit.ops}
    carry_unit = {carry.carried: carry.unit for carry in plan.carries}
    connections = []
    for unit in plan.units:
        for port in range(unit.operands):
            for source in unit.port_sources(port):
                anchor = source_anchor(graph, plan, source, unit_of, carry_unit)
                if anchor is not None:
                    connections.append((unit.name, anchor))
    outputs = Counter(unit_of[graph.outputs[name]] for name in graph.outputs
                      if graph.outputs[name] in unit_of)
    return connections, outputs


# =============================================================================
# Wiring estimate
# =============================================================================

def wiring(plan, graph, placement):
    """Wiring figures in bit-tiles for a placement of unit name -> site."""
    connections, outputs = plan_connections(graph, plan)
    multipliers = {unit.name: plan.multipliers.get(unit.unit_class, 0) for unit in plan.units}

    def point(anchor):
        return FEED if anchor == "feed" else placement[anchor].centre

    figures = Counter()
    edges = set()
    for reader, anchor in connections:
        length = WORD * distance(point(anchor), point(reader))
        figures["feed" if anchor == "feed" else "units"] += length
        if anchor != "feed" and anchor != reader:
            edges.add(tuple(sorted((reader, anchor))))
    for unit, count in outputs.items():
        figures["outputs"] += WORD * count * distance(point(unit), FEED)
    for unit, count in multipliers.items():
        figures["multipliers"] += MULTIPLIER_BITS * count * dsp_distance(point(unit))
    figures["total"] = sum(figures[key] for key in ("units", "feed", "outputs", "multipliers"))
    figures["edges"] = len(edges)

    middle_x, middle_y = DIE_WIDTH / 2, DIE_HEIGHT / 2
    for first, second in edges:
        (x0, y0), (x1, y1) = point(first), point(second)
        figures["cut_vertical"] += (x0 < middle_x) != (x1 < middle_x)
        figures["cut_horizontal"] += (y0 < middle_y) != (y1 < middle_y)
    return figures


def move_to_site(site_of, holder, unit, target):
    """Move a unit to a site, swapping with the unit there; returns that unit or None.

    Moving the unit back to its old site undoes the move.
    """
    other = holder.get(target)
    origin = site_of[unit]
    site_of[unit] = target
    holder[target] = unit
    if other:
        site_of[other] = origin
        holder[origin] = other
    else:
        del holder[origin]
    return other


# =============================================================================
# Site refinement with the binding fixed
# =============================================================================

def refine_sites(plan, graph, placement, sites, moves=200000, seed=1, temperature=200.0):
    """Anneal site exchanges of a bound plan against its wiring estimate; returns the new placement."""
    rng = random.Random(seed)
    connections, outputs = plan_connections(graph, plan)
    multipliers = {unit.name: plan.multipliers.get(unit.unit_class, 0) for unit in plan.units}
    links = defaultdict(Counter)
    feed_links = Counter()
    for reader, anchor in connections:
        if anchor == "feed":
            feed_links[reader] += 1
        elif anchor != reader:
            links[reader][anchor] += 1
            links[anchor][reader] += 1
    for unit, count in outputs.items():
        feed_links[unit] += count

    placement = dict(placement)
    holder = {site: unit for unit, site in placement.items()}

    def cost(unit, ignore=None):
        here = placement[unit].centre
        total = WORD * feed_links[unit] * distance(here, FEED)
        total += MULTIPLIER_BITS * multipliers[unit] * dsp_distance(here)
        for other, count in links[unit].items():
            if other != ignore:
                total += WORD * count * distance(here, placement[other].centre)
        return total

    names = [unit.name for unit in plan.units]
    cooling = (1.0 / temperature) ** (1.0 / max(1, moves))
    for _ in range(moves):
        temperature *= cooling
        unit = rng.choice(names)
        target = rng.choice(sites)
        other = holder.get(target)
        if other == unit:
            continue
        before = cost(unit) + (cost(other, unit) if other else 0)
        origin = placement[unit]
        move_to_site(placement, holder, unit, target)
        after = cost(unit) + (cost(other, unit) if other else 0)
        delta = after - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            continue
        move_to_site(placement, holder, unit, origin)
    return placement


# =============================================================================
# Site table for the floorplan
# =============================================================================

HIERARCHY = "u_engine.u_datapath."


def site_table(plan):
    """Sites and cell-name prefixes of every unit, as the floorplan reads them."""
    from .plan import held_input_clusters

    unit_of = {slot.node: unit.name for unit in plan.units for slot in unit.ops}
    carry_unit = {carry.carried: carry.unit for carry in plan.carries}
    input_cluster = held_input_clusters(plan)
    storage = defaultdict(list)

    # An operand input's registers and delay line sit in the cluster that
    # reads them, beside that cluster's copy of the bus
    def owner(value):
        if value in input_cluster:
            return ("cluster", input_cluster[value])
        return unit_of.get(value) or carry_unit.get(value) or "feed"

    # Cell names of flattened registers start with the register name, so every
    # prefix ends where no longer name can continue it.
    for register in plan.registers:
        if register.role in ("window", "read"):
            storage[owner(register.value)].append(HIERARCHY + register.name.rsplit("_dly", 1)[0]
                                                  + ("_dly" if register.role == "read" else ""))
        elif register.role == "capture":
            storage[owner(register.value)].append(HIERARCHY + register.name + "_")
    for line in plan.delay_lines:
        storage[owner(line.value)] += [HIERARCHY + f"u_{line.name}.", HIERARCHY + f"{line.name}_"]
    for carry in plan.carries:
        storage[carry.unit].append(HIERARCHY + carry.register)

    units = []
    for unit in plan.units:
        site = plan.sites[unit.name]
        cells = [HIERARCHY + prefix for prefix in
                 (f"u_{unit.name}.", f"u_{unit.name}_a_mux.", f"u_{unit.name}_b_mux.", f"u_{unit.name}_control.", f"u_{unit.name}_phase.",
                  f"{unit.name}_")]
        units.append({"unit": unit.name, "class": unit.unit_class, "cluster": plan.clusters.get(unit.name, 0),
                      "column": site.column, "row": site.row, "rect": [site.x0, site.y0, site.x1, site.y1],
                      "cells": cells + sorted(set(storage[unit.name]))})
    return {
        "file": "euler_dp_sites.json",
        "description": "Datapath unit sites and clusters. Generated by sched; do not edit",
        "die": [DIE_WIDTH, DIE_HEIGHT],
        "feed": {"point": list(FEED), "cells": sorted(set(storage["feed"]))},
        "clusters": [{"cluster": k, "rect": list(rect),
                      "cells": [HIERARCHY + f"u_slot_count_c{k}.", HIERARCHY + f"slot_count_c{k}",
                                HIERARCHY + f"slot_next_c{k}"] + sorted(set(storage[("cluster", k)]))}
                     for k, rect in enumerate(plan.cluster_regions)],
        "units": units,
    }


class SiteError(ValueError):
    pass


def check_sites(plan):
    """Every unit on its own site, inside the die and clear of the SDRAM columns."""
    taken = {}
    for unit in plan.units:
        site = plan.sites.get(unit.name)
        if site is None:
            raise SiteError(f"{unit.name} has no site")
        if not (SITE_LEFT <= site.x0 <= site.x1 < DIE_WIDTH and 0 <= site.y0 <= site.y1 < DIE_HEIGHT):
            raise SiteError(f"{unit.name} site {site} lies outside the unit area")
        if site in taken:
            raise SiteError(f"{unit.name} and {taken[site]} share site ({site.column}, {site.row})")
        taken[site] = unit.name
        if plan.cluster_regions:
            x0, y0, x1, y1 = plan.cluster_regions[plan.clusters[unit.name]]
            if not (x0 <= site.x0 and site.x1 <= x1 and y0 <= site.y0 and site.y1 <= y1):
                raise SiteError(f"{unit.name} site ({site.column}, {site.row}) lies outside cluster "
                                f"{plan.clusters[unit.name]}")
    return True
