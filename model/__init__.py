"""Nadorite-IME reference model"""
