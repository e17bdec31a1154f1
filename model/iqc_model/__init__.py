"""Reference model of Howlite-IQC."""
