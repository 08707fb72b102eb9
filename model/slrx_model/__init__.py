"""Bit-exact reference model of the SLRX sidelink receiver."""
