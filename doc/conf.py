project = "Essequibo-CTA"
root_doc = "index"
exclude_patterns = []
html_theme = "alabaster"
