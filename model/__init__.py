"""Reference model of the Galium-GMP demap path."""
