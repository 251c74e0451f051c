"""Classic Dremel striping from nested record data, for cross-checks."""

from model.schema import Group, REPEATED, REQUIRED
from model.tokens import instances


def stripe(schema, record, columns=None):
    """Per leaf node index, the list of (value or None, rep, def).

    Levels come from the description tree, not from the node table, so this
    shares nothing with the token walker but the data.
    """
    if columns is None:
        columns = {node.index: [] for node in schema.leaves()}
    _instance(schema, schema.root, record, 0, 0, 0, columns)
    return columns


def _leaves(schema, description):
    if isinstance(description, Group):
        found = []
        for child in description.children:
            found.extend(_leaves(schema, child))
        return found
    return [schema.index_of[id(description)]]


def _instance(schema, group, data, rep, definition, rep_depth, columns):
    for child in group.children:
        items = instances(child, data.get(child.name))
        if not items:
            for leaf in _leaves(schema, child):
                columns[leaf].append((None, rep, definition))
            continue

        child_definition = definition + (child.repetition != REQUIRED)
        child_rep_depth = rep_depth + (child.repetition == REPEATED)
        for position, item in enumerate(items):
            item_rep = rep if position == 0 else child_rep_depth
            if isinstance(child, Group):
                _instance(schema, child, item, item_rep, child_definition, child_rep_depth, columns)
            else:
                columns[schema.index_of[id(child)]].append((item, item_rep, child_definition))
