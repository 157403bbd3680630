Cell models for the project's own simulation runs. The sign-off tool brings its own.
