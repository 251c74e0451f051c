"""Hopeite-NCS reference model."""
