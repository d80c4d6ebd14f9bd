# ==============================================================================
#  edit_file.py                 one edit written into a built file
# ==============================================================================


def rewrite(path, tool, edit, args, errors=(ValueError,), lines=False):
    """Reads path, applies edit and writes it back, or prints why it could not.

    An edit of text returns the new text and what it did; an edit of lines
    changes the list in place and returns what it did.
    """
    with open(path) as file:
        content = file.readlines() if lines else file.read()
    try:
        if lines:
            done = edit(content, args)
        else:
            content, done = edit(content, args)
    except errors as error:
        print(f"{tool}: {path}: {error}")
        return 1
    with open(path, "w") as file:
        file.write("".join(content) if lines else content)
    print(f"{tool}: {path}: {done}")
    return 0
