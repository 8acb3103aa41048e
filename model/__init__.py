"""Bit-accurate reference model of the OFDR combiner."""
